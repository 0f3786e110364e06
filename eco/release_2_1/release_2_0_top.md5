# Fingerprint of release 2.0's top database: MD5 of build/hemera_2/final/final.def followed by final.v
# Written by flow/fingerprint_db.sh from release 2.0's release run (fresh clone of 37ab62c).
9ec8701fb29e288aacc7e2c803dca105

# Fingerprint of release 2.0's slice database: MD5 of build/hemera_slice_2/final/final.def followed by final.v
# Written by flow/fingerprint_db.sh from release 2.0's release run (fresh clone of 37ab62c).
849a408f7f244597543c5060b7191ecb

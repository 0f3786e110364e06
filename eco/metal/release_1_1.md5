# Fingerprint of release 1.1's top database: MD5 of build/hemera_revision/eco/eco.def followed by eco.v
# Written by flow/fingerprint_db.sh from release 1.1's ECO; the release run of 903a4d8 and the working build gave it.
033218880f08ef9b86c05fffff93b972

# Fingerprint of the released top's final database: MD5 of build/hemera/final/final.def followed by final.v
# Written by flow/fingerprint.sh on the release 1.0 flow's rebuild of the top (run record Release 1.1).
d050de6cffa0d31ddb7889ae291fe459

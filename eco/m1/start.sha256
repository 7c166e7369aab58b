# Digests of the layout that the metal change starts from: ncm_sinr of
# release 1.1 (run F07, 6_final.def of SHA-1 02d88450).
# Written by scripts/eco_start.py --write from a build of that layout.
# The DEF line is the SHA-256 of the file, as sha256sum gives it. The GDS
# line is the SHA-256 of the file's record stream with the dates of its
# BGNLIB and BGNSTR records set to zero (scripts/gds_digest.py), since the
# flow's GDS merge writes the time of the run there; sha256sum -c does not
# check it.
065631eae355b9a165c4bb814ea05831323dbe488362affc4db7fa0d96e12a62  6_final.def
6dacff81661e1402721eaf2af7b343396044939fe68290183bd28a4a072dc9bd  6_final.gds

# Digests of the layout that the metal change starts from: ncm_sinr of
# release 1.3 (run F10, 6_final.def of SHA-1 0745e06b).
# Written by scripts/eco_start.py --write from a build of that layout.
# The DEF line is the SHA-256 of the file, as sha256sum gives it. The GDS
# line is the SHA-256 of the file's record stream with the dates of its
# BGNLIB and BGNSTR records set to zero (scripts/gds_digest.py), since the
# flow's GDS merge writes the time of the run there; sha256sum -c does not
# check it.
3dccf39da0d3a78b83e88ceeafbeec55d41970281c4c0ce5332634ff80d522f8  6_final.def
40155c450df81ddc8cacc96abf0df9770f0fce56fd0a8cfe3f37524f6aaafb99  6_final.gds

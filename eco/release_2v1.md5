# MD5 of release 2.1's routed DEF, by path in its build folder
# Run r14 built it from a clean checkout of its release commit 3820154 at THREADS=4.
826ff81fb03a6d794b78d2b127efafe6  pnr/final.def

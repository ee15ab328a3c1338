# MD5 of release 2.3's routed DEF, by path in its build folder
# Run r16 built it from a clean checkout of its release commit 01ad0e3 at THREADS=4.
a81d04849bcc3caca4d2c0fda67eb118  pnr/final.def

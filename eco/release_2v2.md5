# MD5 of release 2.2's routed DEF, by path in its build folder
# Run r15 built it from a clean checkout of its release commit 9e92061 at THREADS=4.
ee792b2b9a084f8d84d99ffa0406d685  pnr/final.def

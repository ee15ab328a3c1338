# MD5 of release 2.4's routed DEF, by path in its build folder
# Run r17 built it from a clean checkout of its release commit a0b24ab at THREADS=4.
5d042c4a5416f85e0791ff89fb42f9ed  pnr/final.def

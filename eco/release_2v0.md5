# MD5 of release 2.0's routed DEF, by path in its build folder
# Run r13 built it from a clean checkout of 113ead8, and a new worktree and build folder of
# its release commit a352739 at THREADS=4 gave the same.
99a9befb5683a631dd513019ef0fd4be  pnr/final.def

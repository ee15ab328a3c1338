# MD5 of the routed DEFs of releases 1.1 and 1.2, by path in the release build folder
# pnr/final.def is release 1.1, as built in run r11. eco/pnr/final.def is release 1.2. Two
# clean builds of 5551ba6 at THREADS=4 gave it: the build recorded at the release, and a
# new worktree and build folder of make release-1v2-check.
ecafecd710e3bb879af24aee4d836689  pnr/final.def
b82e27a74ca2f5b8fac70274a8c2947a  eco/pnr/final.def

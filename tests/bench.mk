# BENCH CHECKS
# Rules of the bench's own checks (mutants made by hand on a copy of the RTL), included by the Makefile.

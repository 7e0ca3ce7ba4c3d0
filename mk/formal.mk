# Equivalence proof of a mutant that no test can catch (Yosys and SBY)

.PHONY: prove-fill-flush prove-fill-flush-fails

# Control mutant 103 of the sign-off's draw: flush_clear stuck at 0 in the fill load of atp_merge
prove-fill-flush:
	$(PYTHON) tests/formal/fill_flush.py mutant

# A flush that leaves the fill register valid must give a counterexample.
prove-fill-flush-fails:
	$(PYTHON) tests/formal/fill_flush.py broken --expect-fail

# The head page compare of atp_merge, checked bit by bit against the carry, equals the compare after
# an adder; a carry that skips a bit must show a difference.
.PHONY: prove-head-page prove-head-page-fails
prove-head-page:
	$(PYTHON) tests/formal/head_page.py

prove-head-page-fails:
	$(PYTHON) tests/formal/head_page.py --broken --expect-fail

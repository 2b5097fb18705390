# ============================================================================
# release.mk
# Release 1.0 layout, rebuilt from its commit
# ============================================================================

# Release 1.1 is an ECO on the routed layout of release 1.0. That layout is
# built again from the files of its commit, in a tree of its own, at the
# thread count of run 019, and its routed DEF must have the checksum that
# run 019's had.
BASE_COMMIT     ?= c9201f6
BASE_TREE       ?= build/release-1.0
BASE_THREADS    ?= 4
BASE_RESULTS    := $(BASE_TREE)/build/flow/results/asap7/mullan_rxe/base
BASE_NETLIST    := $(BASE_TREE)/build/synth/mullan_rxe.v
BASE_DEF_SHA256 := f5648d2dd8c2ff23718ae92c4553d0dc805886561866daabd39219e86c7710c1

.PHONY: base-layout

# The tree is unpacked again only when it holds another commit. The make
# call gets no variable of this one, so that the old Makefile builds with
# its own settings.
base-layout:
	@git cat-file -e '$(BASE_COMMIT)^{commit}' 2>/dev/null \
	  || { echo "FAIL  commit $(BASE_COMMIT) of release 1.0 is not in this clone"; exit 1; }
	@commit=$$(git rev-parse '$(BASE_COMMIT)^{commit}'); \
	if test "$$(cat $(BASE_TREE)/.commit 2>/dev/null)" != "$$commit"; then \
	  rm -rf $(BASE_TREE) && mkdir -p $(BASE_TREE) && \
	  git archive --format=tar $$commit | tar -x -C $(BASE_TREE) && \
	  echo $$commit > $(BASE_TREE)/.commit; \
	fi
	env -u MAKEFLAGS -u MAKEOVERRIDES -u MAKELEVEL $(MAKE) --no-print-directory -C $(BASE_TREE) gds \
	  THREADS=$(BASE_THREADS) > $(BASE_TREE)/layout.log 2>&1 \
	  || { tail -n 30 $(BASE_TREE)/layout.log; echo "FAIL  layout of release 1.0 (see $(BASE_TREE)/layout.log)"; exit 1; }
	@echo "$(BASE_DEF_SHA256)  $(BASE_RESULTS)/6_final.def" | sha256sum --check --quiet \
	  || { echo "FAIL  the routed DEF of release 1.0 differs from run 019's"; exit 1; }
	@echo "base-layout PASS  $(BASE_RESULTS)/6_final.def sha256 $(BASE_DEF_SHA256)"

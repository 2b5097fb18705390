# ============================================================================
# release.mk
# Earlier release layouts, rebuilt from their commits
# ============================================================================

# Release 1.2 is an ECO on the routed layout of release 1.1, which is an
# ECO on that of release 1.0. Release 1.1 is built again by its own
# Makefile, in a clone of its commit, at the thread count of run 020, and
# that clone rebuilds release 1.0 from commit c9201f6 in the same way. The
# routed DEF must have the checksum of the rebuild recorded with run 021,
# and the netlist and abstract of its views must equal the views that
# release 1.1 committed.
PREVIOUS_COMMIT     ?= 3090f90
PREVIOUS_TREE       ?= build/release-1.1
PREVIOUS_THREADS    ?= 4
PREVIOUS_VARIANT    := release
PREVIOUS_RESULTS    := $(PREVIOUS_TREE)/build/flow/results/asap7/mullan_rxe/$(PREVIOUS_VARIANT)
PREVIOUS_NETLIST    := $(PREVIOUS_TREE)/build/synth/mullan_rxe.v
PREVIOUS_VIEWS      := $(PREVIOUS_TREE)/build/views/$(PREVIOUS_VARIANT)
PREVIOUS_DEF_SHA256 := d1af6269e82c2cb3d41acab41b22fb0356ba37a7bca56fc01bbec255a6db9bec

.PHONY: previous-layout

# The clone is made again only when it holds another commit. The make
# calls get no variable of this one, so that the old Makefile builds with
# its own settings.
previous_make = env -u MAKEFLAGS -u MAKEOVERRIDES -u MAKELEVEL $(MAKE) --no-print-directory -C $(PREVIOUS_TREE)

previous-layout:
	@git cat-file -e '$(PREVIOUS_COMMIT)^{commit}' 2>/dev/null \
	  || { echo "FAIL  commit $(PREVIOUS_COMMIT) of release 1.1 is not in this clone"; exit 1; }
	@commit=$$(git rev-parse '$(PREVIOUS_COMMIT)^{commit}'); \
	if test "$$(git -C $(PREVIOUS_TREE) rev-parse HEAD 2>/dev/null)" != "$$commit" \
	    || test -n "$$(git -C $(PREVIOUS_TREE) status --porcelain --untracked-files=no)"; then \
	  rm -rf $(PREVIOUS_TREE) && \
	  git clone --quiet --no-checkout . $(PREVIOUS_TREE) && \
	  git -C $(PREVIOUS_TREE) checkout --quiet $$commit; \
	fi
	$(previous_make) release-layout THREADS=$(PREVIOUS_THREADS) > $(PREVIOUS_TREE)/layout.log 2>&1 \
	  || { tail -n 30 $(PREVIOUS_TREE)/layout.log; echo "FAIL  layout of release 1.1 (see $(PREVIOUS_TREE)/layout.log)"; exit 1; }
	$(previous_make) views VARIANT=$(PREVIOUS_VARIANT) > $(PREVIOUS_TREE)/views.log 2>&1 \
	  || { tail -n 30 $(PREVIOUS_TREE)/views.log; echo "FAIL  views of release 1.1 (see $(PREVIOUS_TREE)/views.log)"; exit 1; }
	@for file in mullan_rxe.v mullan_rxe.lef; do \
	  cmp -s $(PREVIOUS_VIEWS)/$$file $(PREVIOUS_TREE)/views/$$file \
	    || { echo "FAIL  $$file of the rebuilt release 1.1 differs from the one that it committed"; exit 1; }; \
	  echo "previous-layout PASS  $$file equals release 1.1's committed view"; \
	done
	@sha=$$(sha256sum $(PREVIOUS_RESULTS)/6_final.def | cut -d' ' -f1); \
	echo "previous-layout  $(PREVIOUS_RESULTS)/6_final.def sha256 $$sha"; \
	test "$$sha" = '$(PREVIOUS_DEF_SHA256)' \
	  || { echo "FAIL  the routed DEF of release 1.1 differs from the recorded rebuilds"; exit 1; }

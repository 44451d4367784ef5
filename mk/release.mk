# Releases, each built from its own commit

RELEASE_DIR := build/releases
RELEASE_THREADS := 8
RELEASES := 1.0 1.1 1.2

# Release 1.0 (R058): the flow and RTL of its layout
RELEASE_COMMIT_1.0 := 68ef098
RELEASE_GOAL_1.0 := build/pnr/5_final.gds
RELEASE_DEF_1.0 := build/pnr/5_final.def
RELEASE_GDS_1.0 := build/pnr/5_final.gds
RELEASE_MD5_1.0 := be347b8f2c40387dd9b1ba75af74e16f

# Release 1.1 (R059): release 1.0's flow with the up_clk duty-cycle restore as an ECO on its routed layout
RELEASE_COMMIT_1.1 := 4147526
RELEASE_GOAL_1.1 := eco-gds
RELEASE_DEF_1.1 := build/eco/pnr/6_eco.def
RELEASE_GDS_1.1 := build/eco/pnr/6_eco.gds
RELEASE_MD5_1.1 := 80b57326efc1387f3c1196441d6a6064

# Release 1.2 (R063): a new layout of release 1.1's design, with the restore in the RTL
RELEASE_COMMIT_1.2 := c31bf03
RELEASE_GOAL_1.2 := build/pnr/5_final.gds
RELEASE_DEF_1.2 := build/pnr/5_final.def
RELEASE_GDS_1.2 := build/pnr/5_final.gds
RELEASE_MD5_1.2 := fba22eef1ba9c3f1e6d25d0474a4ffa0

.PHONY: $(RELEASES:%=release-%)

# Extract the commit into its own tree and build there, unless the final DEF is already the released
# one. The build runs on plain make with MAKEFLAGS cleared, so that no variable or option of this
# make reaches the release's own flow, and so that make -n prints it without building.
$(RELEASES:%=release-%): release-%:
	@tree=$(RELEASE_DIR)/$*; def=$$tree/$(RELEASE_DEF_$*); \
	if [ -s $$tree/$(RELEASE_GDS_$*) ] && [ "$$(md5sum < $$def 2>/dev/null | cut -d' ' -f1)" = $(RELEASE_MD5_$*) ]; then \
		echo "$@: $$def matches $(RELEASE_MD5_$*), nothing to build"; exit 0; fi; \
	echo "$@: commit $(RELEASE_COMMIT_$*) into $$tree"; \
	rm -rf $$tree && mkdir -p $$tree && git archive $(RELEASE_COMMIT_$*) | tar -x -C $$tree || exit 1; \
	echo "$@: make $(RELEASE_GOAL_$*) with $(RELEASE_THREADS) threads, log in $$tree/build.log"; start=$$(date +%s); \
	MAKEFLAGS= MAKELEVEL= make -C $$tree --no-print-directory FLOW_THREADS=$(RELEASE_THREADS) $(RELEASE_GOAL_$*) \
		> $$tree/build.log 2>&1 || { tail -20 $$tree/build.log; echo "$@: FAIL the build stopped"; exit 1; }; \
	echo "$@: built in $$(( ($$(date +%s) - start) / 60 )) min $$(( ($$(date +%s) - start) % 60 )) s"; \
	md5=$$(md5sum < $$def | cut -d' ' -f1); echo "$@: $$def $$md5"; \
	if [ "$$md5" != $(RELEASE_MD5_$*) ]; then echo "$@: FAIL the DEF differs from the release's $(RELEASE_MD5_$*)"; exit 1; fi; \
	echo "$@: PASS, $$tree/$(RELEASE_GDS_$*)"

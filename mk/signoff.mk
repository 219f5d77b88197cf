# Every level from a clean checkout to GDS, the ECO rounds included, then
# sign-off, the project's own checks and the hand-off views with their check. The partition's views are written
# from its routed database before the top is built on them. A level that
# misses a check still lets the rest run, and the target fails at the end
# if anything did.
SIGNOFF_JOBS ?= 8
# The trunk stage is left out of this run unless rounds are given
# (SIGNOFF_TRUNK_ROUNDS=32): it clears the partition (partition run 20),
# but at the top it left 31 segments on 5 nets in trial 27t and no top on
# the partition's views written after it has been signed off, so the pair
# of record is built without it.
SIGNOFF_TRUNK_ROUNDS ?= 0
SIGNOFF_FAILED = $(BUILD)/signoff.failed

.PHONY: signoff build-part build-top signoff-part signoff-top own-checks handoff-views

signoff: signoff-part signoff-top own-checks handoff-views
	@if test -e $(SIGNOFF_FAILED); then cat $(SIGNOFF_FAILED); rm -f $(SIGNOFF_FAILED); exit 1; fi

build-part:
	rm -f $(SIGNOFF_FAILED)
	$(MAKE) part-route PART_CORES=$(SIGNOFF_JOBS)
	$(MAKE) part-eco-rounds PART_CORES=$(SIGNOFF_JOBS)
	$(MAKE) part-trunk PART_CORES=$(SIGNOFF_JOBS) TRUNK_ROUNDS=$(SIGNOFF_TRUNK_ROUNDS)
	$(MAKE) part-final PART_CORES=$(SIGNOFF_JOBS)
	$(MAKE) part-abstract PART_VIEW_SOURCE=6_final PART_CORES=$(SIGNOFF_JOBS)

build-top: build-part
	$(MAKE) top-route TOP_CORES=$(SIGNOFF_JOBS)
	$(MAKE) top-eco-rounds TOP_CORES=$(SIGNOFF_JOBS)
	$(MAKE) top-trunk TOP_CORES=$(SIGNOFF_JOBS) TRUNK_ROUNDS=$(SIGNOFF_TRUNK_ROUNDS)
	$(MAKE) top-final TOP_CORES=$(SIGNOFF_JOBS)

signoff-part: build-part
	signoff run signoff/ifu_part.toml -j $(SIGNOFF_JOBS) || echo "signoff ifu_part" >> $(SIGNOFF_FAILED)

signoff-top: build-top signoff-part
	signoff run signoff/ifu.toml -j $(SIGNOFF_JOBS) || echo "signoff ifu" >> $(SIGNOFF_FAILED)

own-checks: build-top signoff-top
	$(MAKE) -k check-own sims check-own-bad sim-own-bad || echo "own checks" >> $(SIGNOFF_FAILED)

handoff-views: build-top signoff-top
	$(MAKE) handoff check-handoff check-shift check-shift-bad || echo "hand-off views" >> $(SIGNOFF_FAILED)

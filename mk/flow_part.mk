FLOW_HOME ?= /opt/orfs/flow
PART_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PART_WORK ?= $(PART_ROOT)/build/ifu_part
PART_VARIANT ?= base
PART_CORES ?= 4
PART_RESULTS = $(PART_WORK)/results/asap7/ifu_part/$(PART_VARIANT)
PART_EARLY_ODB ?= $(PART_RESULTS)/3_3_place_gp.odb

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no
# scan twin, and ICG and SDF cells must stay usable.
PART_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

PART_CHECK = cd $(PART_ROOT) && openroad -python -exit scripts/check_floorplan.py \
  --synth-odb $(PART_RESULTS)/1_synth.odb

PART_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PART_ROOT)/flow/ifu_part/config.mk \
  WORK_HOME=$(PART_WORK) FLOW_VARIANT=$(PART_VARIANT) NUM_CORES=$(PART_CORES) \
  DONT_USE_CELLS='$(PART_DONT_USE)'

.PHONY: part-synth part-floorplan part-gpl part-place part-cts part-grt part-route part-eco part-eco-rounds part-trunk part-final part-early \
  part-abstract check-floorplan-part check-floorplan-bad part-image

part-synth:
	$(PART_ORFS) synth

part-floorplan:
	$(PART_ORFS) floorplan

part-gpl:
	$(PART_ORFS) $(PART_RESULTS)/3_3_place_gp.odb
	$(PART_CHECK) --odb $(PART_RESULTS)/3_3_place_gp.odb --global-placement

part-place:
	$(PART_ORFS) place
	$(PART_CHECK) --odb $(PART_RESULTS)/3_place.odb

part-cts:
	$(PART_ORFS) cts

part-grt:
	$(PART_ORFS) $(PART_RESULTS)/5_1_grt.odb

part-route:
	$(PART_ORFS) route

# KLayout draws a DEF wire whose last point carries an extension with that
# extension at its whole end, so such ends are split off before streaming
# the ECO round again on the routed database; part-final then refills and
# streams from it
part-eco:
	$(PART_ORFS) run RUN_SCRIPT=$(PART_ROOT)/flow/common/eco_stage.tcl RUN_LOG_NAME_STEM=5_2_eco

# further rounds while the last one left timing or slew unmet, up to
# ECO_ROUNDS rounds with the route stage's own (scripts/eco_rounds.py)
ECO_ROUNDS ?= 3
PART_LOGS = $(PART_WORK)/logs/asap7/ifu_part/$(PART_VARIANT)

part-eco-rounds:
	python3 $(PART_ROOT)/scripts/eco_rounds.py $(PART_LOGS) $(ECO_ROUNDS) -- $(MAKE) --no-print-directory part-eco

# Clock trunk nets that run below their layers away from their pins are
# routed again alone, in place on the routed database, one session a round,
# until a round leaves none (its 5_2_trunk.done) or TRUNK_ROUNDS have run. The database
# as the ECO rounds left it is kept as 5_2_route_before_trunk.odb.
TRUNK_ROUNDS ?= 32
part-trunk:
	cp $(PART_RESULTS)/5_2_route.odb $(PART_RESULTS)/5_2_route_before_trunk.odb
	rm -f $(PART_WORK)/reports/asap7/ifu_part/$(PART_VARIANT)/5_2_trunk.done
	for round in $(shell seq $(TRUNK_ROUNDS)); do \
	  $(PART_ORFS) run RUN_SCRIPT=$(PART_ROOT)/flow/common/trunk_reroute.py RUN_LOG_NAME_STEM=5_2_trunk_$$round \
	    TRUNK_REROUTE_ROUND=$$round TRUNK_REROUTE_ROUNDS=$(TRUNK_ROUNDS) || exit 1; \
	  test -e $(PART_WORK)/reports/asap7/ifu_part/$(PART_VARIANT)/5_2_trunk.done && break; \
	done

part-final:
	$(PART_ORFS) $(PART_RESULTS)/6_final.def
	python3 $(PART_ROOT)/scripts/def_split_extensions.py $(PART_RESULTS)/6_final.def $(PART_RESULTS)/6_final.split.def
	if cmp -s $(PART_RESULTS)/6_final.split.def $(PART_RESULTS)/6_final.def; then rm -f $(PART_RESULTS)/6_final.split.def; else mv $(PART_RESULTS)/6_final.split.def $(PART_RESULTS)/6_final.def; fi
	$(PART_ORFS) finish

part-early:
	cd $(PART_ROOT) && signoff run signoff/ifu_part.toml -j $(PART_CORES) --early $(PART_EARLY_ODB)

# LEF and timing views for the top, one openroad session a corner, from the
# routed database and its parasitics
PART_VIEW_SOURCE ?= 6_final

# The views' checksums, with the database's, are what the top's flow asks
# for before it places anything; views from any stage before the final one
# get no such list.
PART_VIEW_FILES = $(PART_VIEW_SOURCE).odb 6_final.gds ifu_part.lef ifu_part_slow.lib ifu_part_typ.lib ifu_part_fast.lib

part-abstract:
	$(PART_ORFS) $(PART_RESULTS)/$(PART_VIEW_SOURCE).odb
	rm -f $(PART_RESULTS)/ifu_part.views.md5
	for corner in slow typ fast; do \
	  $(PART_ORFS) run RUN_SCRIPT=$(PART_ROOT)/flow/ifu_part/abstract.tcl VIEW_SOURCE=$(PART_VIEW_SOURCE) \
	    VIEW_CORNER=$$corner RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done
	if [ "$(PART_VIEW_SOURCE)" = 6_final ]; then cd $(PART_RESULTS) && md5sum $(PART_VIEW_FILES) > ifu_part.views.md5; fi

check-floorplan-part:
	$(PART_CHECK) --odb $(PART_RESULTS)/3_3_place_gp.odb --global-placement

# a floorplan with a rotated SRAM and a pick pin on the north edge must fail
check-floorplan-bad:
	cd $(PART_ROOT) && ! openroad -python -exit scripts/check_floorplan.py \
	  --def tests/cases/ifu_part_bad_floorplan.def --only outline macros pins

# the kit's hatch patterns barely compress, so the picture is cut to a palette
PART_IMAGE_STAGE ?= 6_final

part-image:
	cd $(PART_ROOT) && QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(PART_RESULTS)/$(PART_IMAGE_STAGE).odb \
	  IMAGE_PNG=$(PART_RESULTS)/$(PART_IMAGE_STAGE).png openroad -no_init -exit flow/common/layout_image.tcl
	convert $(PART_RESULTS)/$(PART_IMAGE_STAGE).png -colors 24 PNG8:$(PART_ROOT)/runs/ifu_part-$(PART_IMAGE_STAGE).png

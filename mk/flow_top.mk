FLOW_HOME ?= /opt/orfs/flow
TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
TOP_WORK ?= $(TOP_ROOT)/build/ifu
TOP_VARIANT ?= base
TOP_CORES ?= 4
TOP_RESULTS = $(TOP_WORK)/results/asap7/ifu/$(TOP_VARIANT)
TOP_REPORTS = $(TOP_WORK)/reports/asap7/ifu/$(TOP_VARIANT)
TOP_EARLY_OUT ?= $(TOP_ROOT)/build/signoff/ifu.early

# the partition's abstract, written by its own flow
TOP_PART_VIEWS ?= $(TOP_ROOT)/build/ifu_part/results/asap7/ifu_part/base

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no
# scan twin, and ICG and SDF cells must stay usable.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_ROOT)/flow/ifu/config.mk \
  WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(TOP_VARIANT) NUM_CORES=$(TOP_CORES) \
  DONT_USE_CELLS='$(TOP_DONT_USE)' PART_VIEWS=$(TOP_PART_VIEWS)

# every step from the floorplan on needs the views written from the
# partition's final database, unchanged since; a trial on earlier views must
# say so with TOP_VIEWS_TRIAL=1, and sign-off never sets it
TOP_VIEWS_TRIAL ?=

top-views-check:
	@if [ -n "$(TOP_VIEWS_TRIAL)" ]; then echo "trial: the partition's views in $(TOP_PART_VIEWS) are not checked"; exit 0; fi; \
	cd $(TOP_PART_VIEWS) && test -s ifu_part.views.md5 && grep -q ' 6_final.odb$$' ifu_part.views.md5 \
	  && md5sum --check --quiet ifu_part.views.md5 \
	  || { echo "The partition's views in $(TOP_PART_VIEWS) are not those of its final database: make part-final part-abstract"; exit 1; }

.PHONY: top-views-check top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-eco-rounds top-trunk top-final top-early check-floorplan-top \
  top-image

# the netlist only: the database is built by the floorplan, which needs the
# partition's abstract
top-synth:
	$(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v

top-floorplan: top-views-check
	$(TOP_ORFS) floorplan

top-place: top-views-check
	$(TOP_ORFS) place

top-cts: top-views-check
	$(TOP_ORFS) cts

top-grt: top-views-check
	$(TOP_ORFS) $(TOP_RESULTS)/5_1_grt.odb

top-route: top-views-check
	$(TOP_ORFS) route

top-eco: top-views-check
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/eco_stage.tcl RUN_LOG_NAME_STEM=5_2_eco

# further rounds while the last one left timing or slew unmet (ECO_ROUNDS,
# set with the partition's)
TOP_LOGS = $(TOP_WORK)/logs/asap7/ifu/$(TOP_VARIANT)

top-eco-rounds: top-views-check
	python3 $(TOP_ROOT)/scripts/eco_rounds.py $(TOP_LOGS) $(ECO_ROUNDS) -- $(MAKE) --no-print-directory top-eco

# clock trunk nets routed again alone, as in the partition
top-trunk: top-views-check
	cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_before_trunk.odb
	rm -f $(TOP_WORK)/reports/asap7/ifu/$(TOP_VARIANT)/5_2_trunk.done
	for round in $(shell seq $(TRUNK_ROUNDS)); do \
	  $(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/trunk_reroute.py RUN_LOG_NAME_STEM=5_2_trunk_$$round \
	    TRUNK_REROUTE_ROUND=$$round TRUNK_REROUTE_ROUNDS=$(TRUNK_ROUNDS) || exit 1; \
	  test -e $(TOP_WORK)/reports/asap7/ifu/$(TOP_VARIANT)/5_2_trunk.done && break; \
	done

# KLayout draws a DEF wire whose last point carries an extension with that
# extension at its whole end, so such ends are split off before streaming
top-final: top-views-check
	$(TOP_ORFS) $(TOP_RESULTS)/6_final.def
	python3 $(TOP_ROOT)/scripts/def_split_extensions.py $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.split.def
	if cmp -s $(TOP_RESULTS)/6_final.split.def $(TOP_RESULTS)/6_final.def; then rm -f $(TOP_RESULTS)/6_final.split.def; else mv $(TOP_RESULTS)/6_final.split.def $(TOP_RESULTS)/6_final.def; fi
	$(TOP_ORFS) finish

top-early:
	cd $(TOP_ROOT) && signoff run signoff/ifu.toml -j $(TOP_CORES) -D part=$(TOP_PART_VIEWS) \
	  --early $(TOP_RESULTS)/1_2_yosys.v --out $(TOP_EARLY_OUT)

check-floorplan-top:
	cd $(TOP_ROOT) && openroad -python -exit flow/ifu/check_floorplan.py --odb $(TOP_RESULTS)/3_place.odb

# The picture is drawn from the database as ImageMagick vector commands, so
# that the partitions, the SRAM row, the top's cells and its clock trunk
# (red; leaf nets amber) can be told apart at 900 pixels.
TOP_IMAGE_STAGE ?= 6_final

top-image:
	cd $(TOP_ROOT) && openroad -python -exit scripts/layout_picture.py $(TOP_RESULTS)/$(TOP_IMAGE_STAGE).odb \
	  $(TOP_RESULTS)/$(TOP_IMAGE_STAGE).mvg
	convert mvg:$(TOP_RESULTS)/$(TOP_IMAGE_STAGE).mvg -colors 32 PNG8:$(TOP_ROOT)/runs/ifu-$(TOP_IMAGE_STAGE).png

# The partition's GDS, LEF and Liberty are copied unchanged, because they are
# the views that the top was built on and that sign-off compares. Every other
# view is written here from the level's final database.
HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
HANDOFF_DIR ?= build/handoff
HANDOFF_PART ?= $(PART_RESULTS)
HANDOFF_TOP ?= $(TOP_RESULTS)
HANDOFF_THREADS ?= 4

HANDOFF_PATH = $(abspath $(HANDOFF_DIR))
HANDOFF_LOGS = $(HANDOFF_PATH)/logs
HANDOFF_SCRIPTS = $(HANDOFF_ROOT)/flow/handoff
HANDOFF_OPENROAD = openroad -no_splash -no_init -exit -threads $(HANDOFF_THREADS)
HANDOFF_RCX_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# cell libraries of one corner (SS, TT or FF), as the flows load them
HANDOFF_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
handoff_cells = $(foreach vt,LVT RVT SLVT,$(addprefix $(HANDOFF_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib))

# the SRAMs have a typical view only, which serves every corner
HANDOFF_PART_SRAMS = $(addprefix $(HANDOFF_LIB_DIR)/,fakeregfile_64x64.lib fakeregfile_128x64.lib)
HANDOFF_TOP_SRAMS = $(addprefix $(HANDOFF_LIB_DIR)/,fakeram_256x128.lib fakeram7_256x34.lib)

HANDOFF_PART_LIBS = HANDOFF_LIBS_SLOW="$(call handoff_cells,SS) $(HANDOFF_PART_SRAMS)" \
  HANDOFF_LIBS_TYP="$(call handoff_cells,TT) $(HANDOFF_PART_SRAMS)" \
  HANDOFF_LIBS_FAST="$(call handoff_cells,FF) $(HANDOFF_PART_SRAMS)"
HANDOFF_TOP_LIBS = HANDOFF_LIBS_SLOW="$(call handoff_cells,SS) $(HANDOFF_TOP_SRAMS) $(HANDOFF_PART)/ifu_part_slow.lib" \
  HANDOFF_LIBS_TYP="$(call handoff_cells,TT) $(HANDOFF_TOP_SRAMS) $(HANDOFF_PART)/ifu_part_typ.lib" \
  HANDOFF_LIBS_FAST="$(call handoff_cells,FF) $(HANDOFF_TOP_SRAMS) $(HANDOFF_PART)/ifu_part_fast.lib"

HANDOFF_PART_ENV = HANDOFF_ODB=$(HANDOFF_PART)/6_final.odb HANDOFF_PREFIX=$(HANDOFF_PATH)/ifu_part/ifu_part \
  HANDOFF_SDC=$(HANDOFF_ROOT)/constraints/ifu_part.sdc
HANDOFF_TOP_ENV = HANDOFF_ODB=$(HANDOFF_TOP)/6_final.odb HANDOFF_PREFIX=$(HANDOFF_PATH)/ifu/ifu \
  HANDOFF_SDC=$(HANDOFF_ROOT)/constraints/ifu.sdc

# the same test as the top's flow makes before it places anything
HANDOFF_PART_VIEWS_CHECK = cd $(HANDOFF_PART) && test -s ifu_part.views.md5 && grep -q ' 6_final.odb$$' ifu_part.views.md5 \
  && md5sum --check --quiet ifu_part.views.md5 \
  || { echo "The partition's views in $(HANDOFF_PART) are not those of its final database: make part-final part-abstract"; exit 1; }

.PHONY: handoff handoff-part handoff-top check-handoff

handoff: handoff-part handoff-top

handoff-part:
	$(HANDOFF_PART_VIEWS_CHECK)
	mkdir -p $(HANDOFF_PATH)/ifu_part $(HANDOFF_LOGS)
	cp $(HANDOFF_PART)/6_final.gds $(HANDOFF_PATH)/ifu_part/ifu_part.gds
	cp $(addprefix $(HANDOFF_PART)/ifu_part,.lef _slow.lib _typ.lib _fast.lib) $(HANDOFF_PATH)/ifu_part/
	$(HANDOFF_PART_ENV) HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES) $(HANDOFF_OPENROAD) \
	  -log $(HANDOFF_LOGS)/ifu_part_netlist_spef.log $(HANDOFF_SCRIPTS)/netlist_spef.tcl
	for mode in func shift; do \
	  $(HANDOFF_PART_ENV) $(HANDOFF_PART_LIBS) HANDOFF_MODE=$$mode $(HANDOFF_OPENROAD) \
	    -log $(HANDOFF_LOGS)/ifu_part_$$mode.sdc.log $(HANDOFF_SCRIPTS)/sdc.tcl || exit 1; \
	done

# the top's timing views are timed on the partition's Liberty that it was
# built on, so that folder is checked here too
handoff-top:
	$(HANDOFF_PART_VIEWS_CHECK)
	mkdir -p $(HANDOFF_PATH)/ifu $(HANDOFF_LOGS)
	cp $(HANDOFF_TOP)/6_final.gds $(HANDOFF_PATH)/ifu/ifu.gds
	$(HANDOFF_TOP_ENV) HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES) $(HANDOFF_OPENROAD) \
	  -log $(HANDOFF_LOGS)/ifu_netlist_spef.log $(HANDOFF_SCRIPTS)/netlist_spef.tcl
	for corner in slow typ fast; do \
	  $(HANDOFF_TOP_ENV) $(HANDOFF_TOP_LIBS) HANDOFF_CORNER=$$corner $(HANDOFF_OPENROAD) \
	    -log $(HANDOFF_LOGS)/ifu_$$corner.lib.log $(HANDOFF_SCRIPTS)/timing_model.tcl || exit 1; \
	done
	for mode in func shift; do \
	  $(HANDOFF_TOP_ENV) $(HANDOFF_TOP_LIBS) HANDOFF_MODE=$$mode $(HANDOFF_OPENROAD) \
	    -log $(HANDOFF_LOGS)/ifu_$$mode.sdc.log $(HANDOFF_SCRIPTS)/sdc.tcl || exit 1; \
	done

HANDOFF_VIEWS = .gds .lef _slow.lib _typ.lib _fast.lib .v _slow.spef _typ.spef _fast.spef _func.sdc _shift.sdc
HANDOFF_FILES = $(foreach level,ifu_part ifu,$(addprefix $(HANDOFF_PATH)/$(level)/$(level),$(HANDOFF_VIEWS)))

check-handoff:
	@status=0; \
	for file in $(HANDOFF_FILES); do \
	  if test -s $$file; then \
	    printf '%-10s %s\n' "$$(stat -c %s $$file)" $$file; \
	  else \
	    echo "FAIL  $$file is missing or empty"; status=1; \
	  fi; \
	done; \
	if test $$status -eq 0; then echo "hand-off complete: $(words $(HANDOFF_FILES)) views in $(HANDOFF_PATH)"; fi; \
	exit $$status

# Shift mode as a chip team reads it: each level's written shift-mode SDC on
# its netlist and parasitics in a plain timing session, at SS and FF
# (scripts/shift_report.tcl). The bad case holds scan_en at 1 again, as the
# SDC did before, and must fail on the gated registers.
SHIFT_OUT = $(HANDOFF_PATH)/shift
SHIFT_PART_LIBS = $(call handoff_cells,$(1)) $(HANDOFF_PART_SRAMS)
SHIFT_TOP_LIBS = $(call handoff_cells,$(1)) $(HANDOFF_TOP_SRAMS) $(HANDOFF_PATH)/ifu_part/ifu_part_$(2).lib
# level, corner, libraries, SDC, report
shift_session = SHIFT_LIBS="$(3)" SHIFT_NETLIST=$(HANDOFF_PATH)/$(1)/$(1).v SHIFT_DESIGN=$(1) \
  SHIFT_SPEF=$(HANDOFF_PATH)/$(1)/$(1)_$(2).spef SHIFT_SDC=$(4) SHIFT_REPORT=$(5) \
  SHIFT_ALLOWED=$(HANDOFF_ROOT)/scripts/flat_timing_unconstrained.txt \
  sta -no_init -exit $(HANDOFF_ROOT)/scripts/shift_report.tcl > $(5).log 2>&1

.PHONY: check-shift check-shift-bad

check-shift:
	mkdir -p $(SHIFT_OUT)
	@status=0; \
	$(call shift_session,ifu_part,slow,$(call SHIFT_PART_LIBS,SS),$(HANDOFF_PATH)/ifu_part/ifu_part_shift.sdc,$(SHIFT_OUT)/ifu_part_slow.rpt) || status=1; \
	$(call shift_session,ifu_part,fast,$(call SHIFT_PART_LIBS,FF),$(HANDOFF_PATH)/ifu_part/ifu_part_shift.sdc,$(SHIFT_OUT)/ifu_part_fast.rpt) || status=1; \
	$(call shift_session,ifu,slow,$(call SHIFT_TOP_LIBS,SS,slow),$(HANDOFF_PATH)/ifu/ifu_shift.sdc,$(SHIFT_OUT)/ifu_slow.rpt) || status=1; \
	$(call shift_session,ifu,fast,$(call SHIFT_TOP_LIBS,FF,fast),$(HANDOFF_PATH)/ifu/ifu_shift.sdc,$(SHIFT_OUT)/ifu_fast.rpt) || status=1; \
	for report in ifu_part_slow ifu_part_fast ifu_slow ifu_fast; do \
	  echo "$$report: $$(tail -n 1 $(SHIFT_OUT)/$$report.rpt.log)"; \
	done; \
	exit $$status

check-shift-bad:
	mkdir -p $(SHIFT_OUT)/bad
	{ cat $(HANDOFF_PATH)/ifu_part/ifu_part_shift.sdc; echo 'set_case_analysis 1 [get_ports scan_en]'; } \
	  > $(SHIFT_OUT)/bad/ifu_part_shift_held.sdc
	@if $(call shift_session,ifu_part,fast,$(call SHIFT_PART_LIBS,FF),$(SHIFT_OUT)/bad/ifu_part_shift_held.sdc,$(SHIFT_OUT)/bad/ifu_part_fast.rpt); then \
	  echo "check-shift: passed a bad input"; exit 1; \
	elif ! grep -q 'FAIL .*registers behind a clock gate have no timed' $(SHIFT_OUT)/bad/ifu_part_fast.rpt; then \
	  echo "check-shift: failed, but not on the gated registers"; cat $(SHIFT_OUT)/bad/ifu_part_fast.rpt.log; exit 1; \
	else \
	  echo "check-shift: fails as it must: $$(grep -m1 'FAIL .*registers behind' $(SHIFT_OUT)/bad/ifu_part_fast.rpt)"; \
	fi

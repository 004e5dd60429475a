# TEST AND SIGN-OFF
.PHONY: ci function signoff signoff-record picture drop-map targets targets-selftest scan-en-timing scan-en-timing-selftest

# The test command of the repository: function checks, the flow through
# global placement and every check that runs on the placed design.
ci:
	scripts/ci.sh

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# The whole flow to GDS, then sign-off and the project's own checks. Each
# step runs even when an earlier one fails, and the target fails at the end.
SIGNOFF_CORES ?= 14
SIGNOFF_ARGS ?=

signoff: eco
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory scan-sim || status=1; \
	$(MAKE) --no-print-directory stall-check || status=1; \
	$(MAKE) --no-print-directory targets || status=1; \
	$(MAKE) --no-print-directory scan-en-timing || status=1; \
	exit $$status

signoff-record: eco
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --record

# LAYOUT PICTURE
# runs/layout.png is a copy of this picture from the run that the README names.
PICTURE_DB ?= $(RESULTS)/3_3_place_gp.odb

picture:
	mkdir -p $(WORK_HOME)
	PICTURE_DB=$(PICTURE_DB) PICTURE_BOXES=$(WORK_HOME)/picture_boxes.txt openroad -exit -no_splash -threads 1 scripts/layout_picture.tcl
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(WORK_HOME)/picture_boxes.txt -rd out=$(WORK_HOME)/layout.png

# DROP MAP
# runs/drop-map.png is a copy of this picture from the run that the README
# names, drawn from sign-off's voltage files of both rails.
DROP_MAP_IR ?= build/signoff/rtu/ir

drop-map:
	mkdir -p $(WORK_HOME)
	klayout -zz -r scripts/drop_map.py -rd ir=$(DROP_MAP_IR) -rd out=$(WORK_HOME)/drop-map.png

# TARGETS THAT SIGN-OFF DOES NOT MEASURE
# One file per group and Vt at each corner, the versions that the
# platform's WC_NLDM_LIB_FILES and BC_NLDM_LIB_FILES name and the flow
# loads. A wildcard would also load the second SIMPLE RVT FF file
# (250407), and OpenSTA would warn of cells defined twice (STA-1111).
ASAP7_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAM_LIBS = $(ASAP7_LIBS)/fakeram_256x128.lib $(ASAP7_LIBS)/fakeram7_256x32.lib
CORNER_LIB_NAMES = AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
	SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib
corner_libs = $(foreach vt,LVT RVT SLVT,$(foreach name,$(CORNER_LIB_NAMES),$(ASAP7_LIBS)/asap7sc7p5t_$(subst %,$(vt)_$(1),$(name)))) $(SRAM_LIBS)
TARGETS_THREADS ?= 4

targets: eco
	status=0; \
	for corner in slow:SS fast:FF; do \
	  name=$${corner%%:*}; \
	  if [ $$name = slow ]; then libs="$(call corner_libs,SS)"; else libs="$(call corner_libs,FF)"; fi; \
	  FINAL_DB=$(SIGNED)/6_final.odb FINAL_SPEF=$(SIGNED)/6_final.spef SDC=constraints/func.sdc \
	  CORNER=$$name LIB_FILES="$$libs" \
	  openroad -exit -no_splash -threads $(TARGETS_THREADS) scripts/targets.tcl || status=1; \
	done; \
	FLOW_SETTINGS=flow/config.mk $(FLOORPLAN_CHECK) || status=1; \
	exit $$status

# The same design with lite_clk given 60 ps of source latency must fail the
# clock balance
targets-selftest: eco
	FINAL_DB=$(SIGNED)/6_final.odb FINAL_SPEF=$(SIGNED)/6_final.spef SDC=tests/cases/targets_late_lite_clk.sdc \
	CORNER=slow LIB_FILES="$(call corner_libs,SS)" \
	openroad -exit -no_splash -threads $(TARGETS_THREADS) scripts/targets.tcl > $(WORK_HOME)/targets_selftest.log; \
	status=$$?; cat $(WORK_HOME)/targets_selftest.log; \
	test $$status -eq 1 && grep -q "^FAIL clock balance slow" $(WORK_HOME)/targets_selftest.log

# SCAN ENABLE TIMING IN MODE SHIFT
# The arrival of scan_en at every SE pin and the window around the clk edge
# in which it must hold still, at SS and FF, from the shift constraints.
scan-en-timing: eco
	status=0; \
	for corner in slow:SS fast:FF; do \
	  name=$${corner%%:*}; \
	  if [ $$name = slow ]; then libs="$(call corner_libs,SS)"; else libs="$(call corner_libs,FF)"; fi; \
	  FINAL_DB=$(SIGNED)/6_final.odb FINAL_SPEF=$(SIGNED)/6_final.spef SDC=constraints/shift.sdc \
	  CORNER=$$name LIB_FILES="$$libs" \
	  openroad -exit -no_splash -threads $(TARGETS_THREADS) scripts/scan_en_timing.tcl \
	    > $(WORK_HOME)/scan_en_timing_$$name.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|scan_en)" $(WORK_HOME)/scan_en_timing_$$name.log; \
	  grep -q "^PASS scan_en $$name" $(WORK_HOME)/scan_en_timing_$$name.log || status=1; \
	done; \
	exit $$status

# The shift constraints with scan_en held by case analysis must fail: no SE
# pin is then timed
scan-en-timing-selftest: eco
	FINAL_DB=$(SIGNED)/6_final.odb FINAL_SPEF=$(SIGNED)/6_final.spef SDC=tests/cases/scan_en_held.sdc \
	CORNER=slow LIB_FILES="$(call corner_libs,SS)" \
	openroad -exit -no_splash -threads $(TARGETS_THREADS) scripts/scan_en_timing.tcl > $(WORK_HOME)/scan_en_timing_selftest.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL)" $(WORK_HOME)/scan_en_timing_selftest.log; \
	test $$status -eq 1 && grep -q "^FAIL scan_en slow: .* SE pins have no timed path from scan_en" $(WORK_HOME)/scan_en_timing_selftest.log

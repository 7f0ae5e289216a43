TOP ?= helvetios_rq
DESIGN ?= design.json
RUN_DIR ?= build/$(TOP)
THREADS ?= 4
SDC ?= constraints/func.sdc
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
SIGNOFF_CONFIG = signoff/$(TOP).toml

include flow/flow.mk

.PHONY: synth floorplan scan grid global_place scan_chains detail_place place cts global_route detail_route eco final image image_routed ci ci_bench ci_placement clean

synth: $(RUN_DIR)/synth.v
floorplan: $(RUN_DIR)/2_floorplan.odb
scan: $(RUN_DIR)/3_scan.odb
grid: $(RUN_DIR)/4_grid.odb
global_place: $(RUN_DIR)/5_global_place.odb
scan_chains: $(RUN_DIR)/5_1_scan_chains.odb
detail_place: $(RUN_DIR)/6_detail_place.odb
place: detail_place
cts: $(RUN_DIR)/7_cts.odb
global_route: $(RUN_DIR)/8_global_route.odb
detail_route: $(RUN_DIR)/9_detail_route.odb
eco: $(RUN_DIR)/9_1_eco.odb
final: $(RUN_DIR)/final.odb $(RUN_DIR)/final.gds

# CI
# The bench, the placement and the IEEE 1180 run on the RTL share two jobs under make -j2.
ci: ci_placement ci_bench ieee1180_rtl

ci_bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci_function

ci_placement: $(RUN_DIR)/5_1_scan_chains.odb
	signoff run $(SIGNOFF_CONFIG) --early $<
	openroad -python -exit scripts/check_floorplan.py $<

# LAYOUT PICTURE
image: $(RUN_DIR)/6_detail_place.odb
	IMAGE_DB=$< IMAGE_FILE=$(abspath $(RUN_DIR))/placed.png QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(RUN_DIR))/xdg \
	  $(OPENROAD) flow/image.tcl > $(LOGS)/image.log 2>&1
	cp $(RUN_DIR)/placed.png doc/images/placed.png

image_routed: $(RUN_DIR)/final.odb
	IMAGE_DB=$< IMAGE_FILE=$(abspath $(RUN_DIR))/routed.png IMAGE_WIRES=1 QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(RUN_DIR))/xdg \
	  $(OPENROAD) flow/image.tcl > $(LOGS)/image_routed.log 2>&1
	cp $(RUN_DIR)/routed.png doc/images/routed.png

# FOUR-STATE RESET CHECK
.PHONY: reset_x

reset_x: $(RUN_DIR)/synth.v
	python3 scripts/check_reset_x.py --netlist $< --out build/reset_x

# SCAN SHIFT
.PHONY: scan_shift

scan_shift: $(RUN_DIR)/5_1_scan_chains.odb
	python3 scripts/check_scan_shift.py $< $(RUN_DIR)/scan_shift

# IEEE 1180 ON THE RTL
.PHONY: ieee1180_rtl

ieee1180_rtl:
	python3 scripts/check_ieee1180_rtl.py --build build/ieee1180_rtl

# SIGN-OFF
# Rebuilds every result from the committed files to GDS, then runs the sign-off and the project's own checks. Every check runs, and the target fails at the end if any of them failed.
SIGNOFF_JOBS ?= 8
.PHONY: signoff own_checks latency ieee1180 floorplan_check scan_shift_final

# The project's checks run beside the sign-off, and their log is printed after it. The sign-off writes its figures to runs/signoff.csv, which is committed.
signoff: $(RUN_DIR)/final.gds
	status=0; \
	$(MAKE) -k own_checks > $(LOGS)/own_checks.log 2>&1 & checks=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record || status=1; \
	wait $$checks || status=1; \
	cat $(LOGS)/own_checks.log; \
	exit $$status

own_checks: latency ieee1180 ieee1180_rtl reset_x scan_shift_final floorplan_check

latency:
	python3 scripts/check_latency.py --build build/check_latency

ieee1180:
	python3 model/ieee1180.py

floorplan_check: $(RUN_DIR)/6_detail_place.odb
	openroad -python -exit scripts/check_floorplan.py $<

scan_shift_final: $(RUN_DIR)/final.odb
	python3 scripts/check_scan_shift.py $< $(RUN_DIR)/scan_shift_final

clean:
	rm -rf $(RUN_DIR)

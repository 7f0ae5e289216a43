TOP ?= helvetios_rq
DESIGN ?= design.json
RUN_DIR ?= build/$(TOP)
THREADS ?= 4
SDC ?= constraints/func.sdc
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
SIGNOFF_CONFIG = signoff/$(TOP).toml

include flow/flow.mk

.PHONY: synth floorplan scan grid global_place scan_chains spare_cells detail_place place cts global_route detail_route eco margin final image image_routed ci ci_bench ci_placement clean

synth: $(RUN_DIR)/synth.v
floorplan: $(RUN_DIR)/2_floorplan.odb
scan: $(RUN_DIR)/3_scan.odb
grid: $(RUN_DIR)/4_grid.odb
global_place: $(RUN_DIR)/5_global_place.odb
scan_chains: $(RUN_DIR)/5_1_scan_chains.odb
spare_cells: $(RUN_DIR)/5_2_spare_cells.odb
detail_place: $(RUN_DIR)/6_detail_place.odb
place: detail_place
cts: $(RUN_DIR)/7_cts.odb
global_route: $(RUN_DIR)/8_global_route.odb
detail_route: $(RUN_DIR)/9_detail_route.odb
eco: $(RUN_DIR)/9_2_eco.odb
margin: $(RUN_DIR)/9_3_margin.odb
final: $(RUN_DIR)/final.odb $(RUN_DIR)/final.gds

# LATE I/O CHANGE
# A scripted ECO on a copy of the base's final database, with its own run folder and constraints. Its stamps take the ECO folder privately, so that the base's stages keep their own.
ECO_BASE ?= $(RUN_DIR)/final.odb
ECO_DIR ?= build/$(TOP)_eco
ECO_SDC ?= constraints/func_eco.sdc
# Three Metal3 tracks (1.26 um) put the 394 AXI pins between 1,947 and 1,452 um, beside the AXI logic at the top of the core. In global routing on run 13 the edge then carries at most 7 AXI routes per GCell on Metal3, where two tracks fill all 10 of its derated tracks, and four would lengthen the AXI routes by 13% and put axi_awready 570 um below the cell it drives.
ECO_PIN_TRACKS ?= 3
ECO_LOGS = $(ECO_DIR)/logs
.PHONY: eco_io

eco_io: $(ECO_DIR)/final.odb $(ECO_DIR)/final.gds $(ECO_DIR)/reports/scan_chains.rpt

$(ECO_DIR)/1_pins.stamp $(ECO_DIR)/2_eco.stamp $(ECO_DIR)/3_gds.stamp $(ECO_DIR)/4_chains.stamp: private RUN_DIR = $(ECO_DIR)

# The base's extraction is named from the prerequisite, since ECO_BASE follows RUN_DIR, which is the ECO folder in this rule.
$(ECO_DIR)/1_pins.stamp: $(ECO_BASE) FORCE
	$(call stamp,$< $(<:.odb=.spef) eco/axi_pins.txt eco/move_pins.py,$(ECO_PIN_TRACKS))

$(ECO_DIR)/1_pins.odb: $(ECO_DIR)/1_pins.stamp
	cp $(ECO_BASE) $(ECO_DIR)/base.odb
	cp $(ECO_BASE:.odb=.spef) $(ECO_DIR)/base.spef
	RUN_DIR=$(ECO_DIR) ECO_PIN_TRACKS=$(ECO_PIN_TRACKS) $(OPENROAD_PYTHON) eco/move_pins.py > $(ECO_LOGS)/1_pins.log 2>&1 || { tail -20 $(ECO_LOGS)/1_pins.log; exit 1; }
	@grep '^move_pins' $(ECO_LOGS)/1_pins.log

$(ECO_DIR)/2_eco.stamp: $(ECO_DIR)/1_pins.odb FORCE
	$(call stamp,$< $(ECO_DIR)/base.spef $(ECO_DIR)/base_kept.spef flow/kit.tcl flow/common.tcl flow/corners.tcl flow/parasitics.tcl flow/checks.tcl flow/report_timing.tcl $(ECO_SDC) eco/eco.tcl,$(THREADS))

$(ECO_DIR)/final.odb: $(ECO_DIR)/2_eco.stamp
	RUN_DIR=$(ECO_DIR) SDC=$(ECO_SDC) $(OPENROAD) eco/eco.tcl > $(ECO_LOGS)/2_eco.log 2>&1 || { tail -20 $(ECO_LOGS)/2_eco.log; exit 1; }
	@grep '^ECO' $(ECO_LOGS)/2_eco.log

$(ECO_DIR)/3_gds.stamp: $(ECO_DIR)/final.odb FORCE
	$(call stamp,$(ECO_DIR)/final.def $(DESIGN) flow/stream.py,)

$(ECO_DIR)/final.gds: $(ECO_DIR)/3_gds.stamp
	RUN_DIR=$(ECO_DIR) $(PYTHON_EXE) flow/stream.py > $(ECO_LOGS)/3_gds.log 2>&1 || { tail -20 $(ECO_LOGS)/3_gds.log; exit 1; }

# The chain report of the scan shift check is traced from the ECO's own final database, in the format of the stitching stage.
$(ECO_DIR)/4_chains.stamp: $(ECO_DIR)/final.odb FORCE
	$(call stamp,$< eco/chain_report.py scripts/scan_trace.py,)

$(ECO_DIR)/reports/scan_chains.rpt: $(ECO_DIR)/4_chains.stamp
	RUN_DIR=$(ECO_DIR) $(OPENROAD_PYTHON) eco/chain_report.py > $(ECO_LOGS)/4_chains.log 2>&1 || { tail -20 $(ECO_LOGS)/4_chains.log; exit 1; }
	@grep '^CHAINS' $(ECO_LOGS)/4_chains.log

# CI
# The bench, the placement, the IEEE 1180 run, the window parity check and both throughput sweeps on the RTL share two jobs under make -j2.
ci: ci_placement ci_bench ieee1180_rtl window_parity throughput throughput_reorder

ci_bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci_function

ci_placement: $(RUN_DIR)/5_2_spare_cells.odb
	signoff run $(SIGNOFF_CONFIG) --early $<
	openroad -python -exit scripts/check_floorplan.py $<

# CHECK FAILURES
# Each of the project's own checks is run once on a bad input made from the committed files or from copies of the databases in build/helvetios_rq, and must fail on it (runs/check_failures.rst). It takes about 40 minutes and needs a run of make up to the final database, so it is left out of ci.
.PHONY: check_failures

check_failures:
	python3 scripts/check_failures.py --build build/check_failures

# LAYOUT PICTURE
# The viewer's pictures are cut to 64 colours, which keeps each under 200 KB for the README.
# Like the hand-off views, a picture is taken of the database as it stands: the targets rebuild nothing, since a make at
# another thread count would otherwise rebuild the base from its clock tree first.
define picture
	@test -s $(1) || { echo "image: $(1) is missing"; exit 1; }
	mkdir -p $(dir $(2))logs
	IMAGE_DB=$(1) IMAGE_FILE=$(abspath $(2)) $(3) QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(dir $(2)))/xdg \
	  $(OPENROAD) flow/image.tcl > $(dir $(2))logs/$(basename $(notdir $(2))).log 2>&1
	convert $(2) -colors 64 PNG8:$(4)
endef
.PHONY: image image_routed image_eco

image:
	$(call picture,$(RUN_DIR)/6_detail_place.odb,$(RUN_DIR)/placed.png,,doc/images/placed.png)

image_routed:
	$(call picture,$(RUN_DIR)/final.odb,$(RUN_DIR)/routed.png,IMAGE_WIRES=1,doc/images/routed.png)

# The ECO revision's routed picture, from the final database that make eco_io leaves.
image_eco:
	$(call picture,$(ECO_DIR)/final.odb,$(ECO_DIR)/routed.png,IMAGE_WIRES=1,doc/images/routed_eco.png)

# FOUR-STATE RESET CHECK
.PHONY: reset_x

reset_x: $(RUN_DIR)/synth.v
	python3 scripts/check_reset_x.py --netlist $< --out build/reset_x

# BENCH ON THE SYNTHESIZED NETLIST
.PHONY: netlist_bench

netlist_bench: $(RUN_DIR)/synth.v
	python3 scripts/check_netlist_bench.py --netlist $< --build build/netlist_bench

# SCAN SHIFT
.PHONY: scan_shift

scan_shift: $(RUN_DIR)/5_1_scan_chains.odb
	python3 scripts/check_scan_shift.py $< $(RUN_DIR)/scan_shift

# SUSTAINED THROUGHPUT
# B frame and field pictures of 8 to 24 macroblock rows, generated from the model, each run on the RTL bench.
.PHONY: throughput

throughput:
	python3 scripts/check_throughput.py --build build/throughput

# The same pictures with a memory that returns bursts of different IDs out of order and interleaved, each within the
# case's read latency and write response, seeded by the picture's seed.
.PHONY: throughput_reorder

throughput_reorder:
	python3 scripts/check_throughput.py --build build/throughput_reorder --reorder

# IEEE 1180 ON THE RTL
.PHONY: ieee1180_rtl

ieee1180_rtl:
	python3 scripts/check_ieee1180_rtl.py --build build/ieee1180_rtl

# WINDOW PARITY
# Four cases of the sign-off bench run with a write probe bound into the window macros. The probe is kept out of the sign-off bench, whose design check refuses a bind.
.PHONY: window_parity

window_parity:
	python3 scripts/check_window_parity.py --build build/window_parity

# SIGN-OFF
# Rebuilds both revisions from the committed files to GDS, the late I/O change on the base that it has just built, and signs off each with the command and the project's own checks. Every check runs, and the target fails at the end unless both verdicts are SIGNOFF PASS and every own check passed.
# Under make -j2 the base's sign-off and checks run while the ECO revision is built. Each sign-off writes its figures to runs/signoff.csv, which is committed.
SIGNOFF_JOBS ?= 8
ECO_CONFIG = signoff/$(TOP)_eco.toml
.PHONY: signoff signoff_base signoff_eco signoff_verdict own_checks own_checks_eco latency ieee1180 floorplan_check floorplan_check_eco scan_shift_final scan_shift_eco netlist_bench

signoff:
	$(MAKE) -k signoff_base signoff_eco

# A revision's own checks run beside its sign-off, and both logs are printed after it.
define signoff_revision
	status=0; \
	$(MAKE) -k $(3) > $(2)/own_checks.log 2>&1 & checks=$$!; \
	signoff run $(1) -j $(SIGNOFF_JOBS) --record > $(2)/signoff.log 2>&1 || status=1; \
	wait $$checks || status=1; \
	cat $(2)/signoff.log $(2)/own_checks.log; \
	$(MAKE) --no-print-directory signoff_verdict VERDICT_LOG=$(2)/signoff.log VERDICT_NAME=$(basename $(notdir $(1))) || status=1; \
	exit $$status
endef

signoff_base: $(RUN_DIR)/final.gds
	$(call signoff_revision,$(SIGNOFF_CONFIG),$(LOGS),own_checks)

signoff_eco: $(ECO_DIR)/final.gds $(ECO_DIR)/reports/scan_chains.rpt
	$(call signoff_revision,$(ECO_CONFIG),$(ECO_LOGS),own_checks_eco)

# The command exits 0 on SIGNOFF OPEN and SIGNOFF PARTIAL too, so only a last line of SIGNOFF PASS under the configuration's name passes.
signoff_verdict:
	@verdict="$$(tail -n 1 "$(VERDICT_LOG)")"; \
	case "$$verdict" in \
	  "SIGNOFF PASS $(VERDICT_NAME): "*) echo "signoff: $(VERDICT_NAME) signed off" ;; \
	  *) echo "signoff: $(VERDICT_NAME) not signed off, $(VERDICT_LOG) ends with '$$verdict'"; exit 1 ;; \
	esac

own_checks: latency ieee1180 ieee1180_rtl reset_x netlist_bench scan_shift_final floorplan_check throughput throughput_reorder window_parity

latency:
	python3 scripts/check_latency.py --build build/check_latency

ieee1180:
	python3 model/ieee1180.py

floorplan_check: $(RUN_DIR)/6_detail_place.odb
	openroad -python -exit scripts/check_floorplan.py $<

scan_shift_final: $(RUN_DIR)/final.odb
	python3 scripts/check_scan_shift.py $< $(RUN_DIR)/scan_shift_final

# The ECO changes no logic, so its own checks are the ones that read its layout. The scan shift check reads the chain report beside the database.
own_checks_eco: floorplan_check_eco scan_shift_eco

floorplan_check_eco: $(ECO_DIR)/final.odb
	openroad -python -exit scripts/check_floorplan.py --revision $(TOP)_eco $<

scan_shift_eco: $(ECO_DIR)/final.odb $(ECO_DIR)/reports/scan_chains.rpt
	python3 scripts/check_scan_shift.py $< $(ECO_DIR)/scan_shift_final

# HAND-OFF VIEWS
# The views of one revision are taken from its final database, GDS and SPEF as they stand. The target does not rebuild them, because the ECO revision is made by rules of its own.
REVISION ?= $(TOP)
HANDOFF_RUN ?= build/$(REVISION)
HANDOFF = $(HANDOFF_RUN)/handoff
HANDOFF_LOGS = $(HANDOFF_RUN)/logs
HANDOFF_SDC_SUFFIX = $(if $(filter $(TOP)_eco,$(REVISION)),_eco)
HANDOFF_VIEWS = $(addprefix $(HANDOFF)/$(TOP),.gds .lef .v .pg.v .slow.spef .fast.spef _func.sdc _shift.sdc \
  _func_slow.lib _func_fast.lib _shift_slow.lib _shift_fast.lib)
.PHONY: handoff handoff_check

# The sessions run one after another, since each of them holds the whole design.
handoff:
	@for file in final.odb final.gds final.spef; do \
	  test -s $(HANDOFF_RUN)/$$file || { echo "handoff: $(HANDOFF_RUN)/$$file is missing"; exit 1; }; \
	done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	cp $(HANDOFF_RUN)/final.gds $(HANDOFF)/$(TOP).gds
	RUN_DIR=$(HANDOFF_RUN) HANDOFF_DIR=$(HANDOFF) $(OPENROAD) flow/handoff.tcl > $(HANDOFF_LOGS)/handoff.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/handoff.log; exit 1; }
	@for mode in func shift; do \
	  sdc=constraints/$${mode}$(HANDOFF_SDC_SUFFIX).sdc; \
	  log=$(HANDOFF_LOGS)/handoff_$$mode.log; \
	  echo "handoff: $$mode from $$sdc"; \
	  RUN_DIR=$(HANDOFF_RUN) HANDOFF_DIR=$(HANDOFF) HANDOFF_MODE=$$mode HANDOFF_SDC=$$sdc \
	    $(OPENROAD) flow/handoff_sdc.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep '^worst slack' $$log; \
	  for corner in slow fast; do \
	    log=$(HANDOFF_LOGS)/handoff_$${mode}_$$corner.log; \
	    RUN_DIR=$(HANDOFF_RUN) HANDOFF_DIR=$(HANDOFF) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_SDC=$$sdc \
	      $(OPENROAD) flow/handoff_model.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  done; \
	done
	@$(MAKE) --no-print-directory handoff_check

handoff_check:
	@mkdir -p $(HANDOFF_LOGS)
	@for view in $(HANDOFF_VIEWS); do \
	  test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; \
	done
	HANDOFF_DIR=$(HANDOFF) $(OPENROAD) flow/handoff_check.tcl > $(HANDOFF_LOGS)/handoff_check.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/handoff_check.log; exit 1; }
	@grep '^HANDOFF' $(HANDOFF_LOGS)/handoff_check.log

clean:
	rm -rf $(RUN_DIR)

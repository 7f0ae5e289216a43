include flow/settings.mk

OPENROAD = openroad -no_init -exit
OPENROAD_PYTHON = openroad -python -exit
LOGS = $(RUN_DIR)/logs

export TOP RUN_DIR THREADS SDC RTL_FILES

# A stage's stamp holds the checksums of its inputs and settings, and is rewritten only when they change, so that a stage reruns on content and not on dates.
# A missing input stops make, since its checksum would be left out of the stamp unseen.
# The new stamp is named after the shell that writes it, because under make -j2 signoff the own checks of both revisions may check the base's stamps at once.
define stamp
	@mkdir -p $(LOGS) $(RUN_DIR)/reports
	@{ md5sum $(1) && echo '$(2)'; } > $@.$$$$ || { rm -f $@.$$$$; echo "stamp: $@ not written, an input is missing"; exit 1; }; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

COMMON = flow/kit.tcl flow/common.tcl $(SDC) constraints/func.sdc

# SYNTHESIS
$(RUN_DIR)/1_synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl flow/kit.tcl flow/abc.script constraints/func.sdc,$(TOP) $(SYNTH_PARAMETERS))

$(RUN_DIR)/synth.v: $(RUN_DIR)/1_synth.stamp
	TMPDIR=/tmp yosys -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@grep '^CELLS' $(LOGS)/1_synth.log

# FLOORPLAN
$(RUN_DIR)/2_floorplan.stamp: $(RUN_DIR)/synth.v FORCE
	$(call stamp,$< $(COMMON) flow/floorplan.tcl flow/floorplan.py,$(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN) $(MACRO_HALO) $(WINDOW_BAND) $(KEEPOUT))

$(RUN_DIR)/2_floorplan.odb: $(RUN_DIR)/2_floorplan.stamp
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || { tail -20 $(LOGS)/2_floorplan.log; exit 1; }
	$(OPENROAD_PYTHON) flow/floorplan.py >> $(LOGS)/2_floorplan.log 2>&1 || { tail -20 $(LOGS)/2_floorplan.log; exit 1; }

# SCAN REPLACEMENT
$(RUN_DIR)/3_scan.stamp: $(RUN_DIR)/2_floorplan.odb FORCE
	$(call stamp,$< $(COMMON) flow/scan.tcl,)

$(RUN_DIR)/3_scan.odb: $(RUN_DIR)/3_scan.stamp
	$(OPENROAD) flow/scan.tcl > $(LOGS)/3_scan.log 2>&1 || { tail -20 $(LOGS)/3_scan.log; exit 1; }

# POWER GRID
$(RUN_DIR)/4_grid.stamp: $(RUN_DIR)/3_scan.odb FORCE
	$(call stamp,$< $(COMMON) flow/grid.tcl,)

$(RUN_DIR)/4_grid.odb: $(RUN_DIR)/4_grid.stamp
	$(OPENROAD) flow/grid.tcl > $(LOGS)/4_grid.log 2>&1 || { tail -20 $(LOGS)/4_grid.log; exit 1; }

# GLOBAL PLACEMENT
$(RUN_DIR)/5_global_place.stamp: $(RUN_DIR)/4_grid.odb FORCE
	$(call stamp,$< $(COMMON) flow/global_place.tcl flow/report_timing.tcl,$(PLACE_DENSITY))

$(RUN_DIR)/5_global_place.odb: $(RUN_DIR)/5_global_place.stamp
	$(OPENROAD) flow/global_place.tcl > $(LOGS)/5_global_place.log 2>&1 || { tail -20 $(LOGS)/5_global_place.log; exit 1; }

# SCAN CHAINS
$(RUN_DIR)/5_1_scan_chains.stamp: $(RUN_DIR)/5_global_place.odb FORCE
	$(call stamp,$< $(COMMON) flow/scan_chains.py,)

$(RUN_DIR)/5_1_scan_chains.odb: $(RUN_DIR)/5_1_scan_chains.stamp
	$(OPENROAD_PYTHON) flow/scan_chains.py > $(LOGS)/5_1_scan_chains.log 2>&1 || { tail -20 $(LOGS)/5_1_scan_chains.log; exit 1; }

# SPARE CELLS
$(RUN_DIR)/5_2_spare_cells.stamp: $(RUN_DIR)/5_1_scan_chains.odb FORCE
	$(call stamp,$< flow/spare_cells.py,$(MACRO_HALO) $(SPARE_COLUMNS) $(SPARE_ROWS))

$(RUN_DIR)/5_2_spare_cells.odb: $(RUN_DIR)/5_2_spare_cells.stamp
	$(OPENROAD_PYTHON) flow/spare_cells.py > $(LOGS)/5_2_spare_cells.log 2>&1 || { tail -20 $(LOGS)/5_2_spare_cells.log; exit 1; }
	@grep '^SPARE groups' $(LOGS)/5_2_spare_cells.log

# DETAILED PLACEMENT
$(RUN_DIR)/6_detail_place.stamp: $(RUN_DIR)/5_2_spare_cells.odb FORCE
	$(call stamp,$< $(COMMON) flow/detail_place.tcl flow/report_timing.tcl,)

$(RUN_DIR)/6_detail_place.odb: $(RUN_DIR)/6_detail_place.stamp
	$(OPENROAD) flow/detail_place.tcl > $(LOGS)/6_detail_place.log 2>&1 || { tail -20 $(LOGS)/6_detail_place.log; exit 1; }

# CLOCK TREE
ROUTE_COMMON = $(COMMON) flow/corners.tcl flow/checks.tcl flow/report_timing.tcl

$(RUN_DIR)/7_cts.stamp: $(RUN_DIR)/6_detail_place.odb FORCE
	$(call stamp,$< $(ROUTE_COMMON) flow/cts.tcl,$(MACRO_HALO) $(THREADS))

$(RUN_DIR)/7_cts.odb: $(RUN_DIR)/7_cts.stamp
	$(OPENROAD) flow/cts.tcl > $(LOGS)/7_cts.log 2>&1 || { tail -20 $(LOGS)/7_cts.log; exit 1; }

# GLOBAL ROUTING
$(RUN_DIR)/8_global_route.stamp: $(RUN_DIR)/7_cts.odb FORCE
	$(call stamp,$< $(ROUTE_COMMON) flow/parasitics.tcl flow/clock_slew.tcl flow/global_route.tcl,$(THREADS))

$(RUN_DIR)/8_global_route.odb: $(RUN_DIR)/8_global_route.stamp
	$(OPENROAD) flow/global_route.tcl > $(LOGS)/8_global_route.log 2>&1 || { tail -20 $(LOGS)/8_global_route.log; exit 1; }

# DETAILED ROUTING
$(RUN_DIR)/9_detail_route.stamp: $(RUN_DIR)/8_global_route.odb FORCE
	$(call stamp,$< $(ROUTE_COMMON) flow/parasitics.tcl flow/clock_slew.tcl flow/detail_route.tcl,$(THREADS))

$(RUN_DIR)/9_detail_route.odb: $(RUN_DIR)/9_detail_route.stamp
	$(OPENROAD) flow/detail_route.tcl > $(LOGS)/9_detail_route.log 2>&1 || { tail -20 $(LOGS)/9_detail_route.log; exit 1; }

# TIMING ECO
$(RUN_DIR)/9_1_eco.stamp: $(RUN_DIR)/9_detail_route.odb FORCE
	$(call stamp,$< $(RUN_DIR)/9_detail_route.spef $(ROUTE_COMMON) flow/parasitics.tcl flow/clock_slew.tcl flow/sram_slew.tcl flow/signal_slew.tcl flow/eco.tcl,$(THREADS))

$(RUN_DIR)/9_1_eco.odb: $(RUN_DIR)/9_1_eco.stamp
	$(OPENROAD) flow/eco.tcl > $(LOGS)/9_1_eco.log 2>&1 || { tail -20 $(LOGS)/9_1_eco.log; exit 1; }

# TIMING ECO, SECOND ROUND
# The first round reroutes about a thousand nets, and their new extraction leaves a few misses. The same script runs again on its result, in a folder of its own that holds that result under the names the script reads.
ROUND2 = $(RUN_DIR)/eco_round2

$(RUN_DIR)/9_2_eco.stamp: $(RUN_DIR)/9_1_eco.odb FORCE
	$(call stamp,$< $(RUN_DIR)/9_1_eco.spef $(ROUTE_COMMON) flow/parasitics.tcl flow/clock_slew.tcl flow/sram_slew.tcl flow/signal_slew.tcl flow/eco.tcl,$(THREADS))

$(RUN_DIR)/9_2_eco.odb: $(RUN_DIR)/9_2_eco.stamp
	rm -rf $(ROUND2)
	mkdir -p $(ROUND2)/reports
	cp $(RUN_DIR)/9_1_eco.odb $(ROUND2)/9_detail_route.odb
	for kind in spef slow.spef fast.spef; do cp $(RUN_DIR)/9_1_eco.$$kind $(ROUND2)/9_detail_route.$$kind || exit 1; done
	RUN_DIR=$(ROUND2) $(OPENROAD) flow/eco.tcl > $(LOGS)/9_2_eco.log 2>&1 || { tail -20 $(LOGS)/9_2_eco.log; exit 1; }
	for kind in spef slow.spef fast.spef; do cp $(ROUND2)/9_1_eco.$$kind $(RUN_DIR)/9_2_eco.$$kind || exit 1; done
	for report in $(ROUND2)/reports/9_1_eco_*; do cp $$report $(RUN_DIR)/reports/9_2_eco_$${report##*/9_1_eco_} || exit 1; done
	cp $(ROUND2)/9_1_eco.odb $@

# MARGIN ECO
# Endpoints that the rounds' extraction leaves under the stage's setup and hold targets each get one resized or added cell, judged on the extraction (flow/margin.tcl).
$(RUN_DIR)/9_3_margin.stamp: $(RUN_DIR)/9_2_eco.odb FORCE
	$(call stamp,$< $(RUN_DIR)/9_2_eco.spef $(ROUTE_COMMON) flow/parasitics.tcl flow/margin.tcl,$(THREADS))

$(RUN_DIR)/9_3_margin.odb: $(RUN_DIR)/9_3_margin.stamp
	$(OPENROAD) flow/margin.tcl > $(LOGS)/9_3_margin.log 2>&1 || { tail -20 $(LOGS)/9_3_margin.log; exit 1; }

# FILL AND FINAL DATABASE
$(RUN_DIR)/10_final.stamp: $(RUN_DIR)/9_3_margin.odb FORCE
	$(call stamp,$< $(ROUTE_COMMON) flow/parasitics.tcl flow/clock_slew.tcl flow/sram_slew.tcl flow/signal_slew.tcl flow/final.tcl,$(THREADS))

$(RUN_DIR)/final.odb: $(RUN_DIR)/10_final.stamp
	$(OPENROAD) flow/final.tcl > $(LOGS)/10_final.log 2>&1 || { tail -20 $(LOGS)/10_final.log; exit 1; }

# GDS
$(RUN_DIR)/11_gds.stamp: $(RUN_DIR)/final.odb FORCE
	$(call stamp,$(RUN_DIR)/final.def $(DESIGN) flow/stream.py,)

$(RUN_DIR)/final.gds: $(RUN_DIR)/11_gds.stamp
	$(PYTHON_EXE) flow/stream.py > $(LOGS)/11_gds.log 2>&1 || { tail -20 $(LOGS)/11_gds.log; exit 1; }

.DELETE_ON_ERROR:

.PHONY: FORCE
FORCE:

# Flow through placement on OpenROAD-flow-scripts, and its checks

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
FLOW_CPUS ?= 0-7
FLOW_WORK = $(abspath $(BUILD))/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/karoo_fde/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/karoo_fde/base
CELL_LISTS = $(BUILD)/cells
FLOW_MACROS = fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46

# Eight threads on eight pinned cores. DONT_USE_CELLS must come from the
# command line, since the platform's config.mk overwrites a design setting;
# config.mk swaps in the synthesis list for the Yosys step.
ORFS = taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=8 \
  DONT_USE_CELLS="$$(tr '\n' ' ' < $(CELL_LISTS)/dont_use.txt)" \
  KAROO_SYNTH_DONT_USE="$$(tr '\n' ' ' < $(CELL_LISTS)/dont_use_synthesis.txt)"

.PHONY: cells synth floorplan place cells-negative cells-check-synth cells-check-place check-floorplan layout-image clean-flow

# approved cell list and don't-use list
$(CELL_LISTS)/approved.txt $(CELL_LISTS)/dont_use.txt $(CELL_LISTS)/dont_use_synthesis.txt &: scripts/approved_cells.tcl
	tclsh scripts/approved_cells.tcl $(CELL_LISTS)

cells: $(CELL_LISTS)/approved.txt

# flow stages; each leaves its database in $(FLOW_RESULTS)
synth: cells
	$(ORFS) synth

floorplan: cells
	$(ORFS) floorplan

place: cells
	$(ORFS) place

# cell list checks
cells-negative: cells
	@if tclsh scripts/check_cells.tcl $(CELL_LISTS)/approved.txt tests/cases/fixtures/off_list.v; then \
	  echo "check_cells passed a netlist with a full adder"; exit 1; \
	else \
	  echo "check_cells refused the full adder, as it should"; \
	fi

cells-check-synth: cells
	tclsh scripts/check_cells.tcl $(CELL_LISTS)/approved.txt $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_MACROS)

cells-check-place: cells
	$(ORFS) 3_place.odb.v
	tclsh scripts/check_cells.tcl $(CELL_LISTS)/approved.txt $(FLOW_RESULTS)/3_place.odb.v $(FLOW_MACROS)

# floorplan and scan targets on the placed database, in the flow's environment
check-floorplan: cells
	rm -f $(FLOW_LOGS)/check_floorplan.log
	-$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan
	@grep -q '^PASS' $(FLOW_LOGS)/check_floorplan.log

# picture of the placed design
layout-image: cells
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/layout_image.tcl RUN_LOG_NAME_STEM=layout_image

clean-flow:
	rm -rf $(FLOW_WORK)

# scan shift through every chain of the placed netlist
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/karoo_fde/base

.PHONY: scan-shift
scan-shift: cells
	$(ORFS) 3_place.odb.v
	BUILD=$(BUILD) bash tests/scan_shift/run.sh $(FLOW_RESULTS)/3_place.odb.v $(FLOW_REPORTS)/scan_chains.rpt

# Flow through placement on OpenROAD-flow-scripts, and its checks

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
FLOW_CPUS ?= $(shell awk '/^Cpus_allowed_list/ {print $$2}' /proc/self/status)
FLOW_THREADS ?= 15
FLOW_WORK = $(abspath $(BUILD))/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/karoo_fde/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/karoo_fde/base
CELL_LISTS = $(BUILD)/cells
FLOW_MACROS = fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46

# Global placement and detailed routing run fifteen threads on any machine,
# since their results follow the thread count. The cores are those that
# make may use. DONT_USE_CELLS must come from the command line, since the
# platform's config.mk overwrites a design setting; config.mk swaps in the
# synthesis list for the Yosys step.
ORFS = taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS) $(FLOW_ARGS) \
  DONT_USE_CELLS="$$(tr '\n' ' ' < $(CELL_LISTS)/dont_use.txt)" \
  KAROO_SYNTH_DONT_USE="$$(tr '\n' ' ' < $(CELL_LISTS)/dont_use_synthesis.txt)"

.PHONY: cells synth floorplan place cts route finish cells-negative cells-check-synth cells-check-place check-floorplan layout-image clean-flow

# static IR drop at placement, the supply grid judged before routing
.PHONY: ir-place
ir-place: cells
	rm -f $(FLOW_LOGS)/ir_place.log
	-IR_ODB=$(FLOW_RESULTS)/3_place.odb IR_OUT=$(FLOW_LOGS) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ir_place.tcl RUN_LOG_NAME_STEM=ir_place > /dev/null 2>&1
	@grep -E '^(ok|FAIL)' $(FLOW_LOGS)/ir_place.log || echo "FAIL no result in $(FLOW_LOGS)/ir_place.log"
	@grep -q '^PASS' $(FLOW_LOGS)/ir_place.log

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

cts: cells
	$(ORFS) cts

route: cells
	$(ORFS) route

# fill, final database, extraction and GDS
finish: cells
	$(ORFS) finish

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

# The same check on the placed database with four faults in its chains. It
# must name each fault and pass the five chains that were left whole.
FLOORPLAN_NEGATIVE_LOG = $(FLOW_LOGS)/check_floorplan_negative.log
FLOORPLAN_NEGATIVE_FAILS = 'chain 2 on clk: open after 99 flops' 'chain 4 on clk: ends on scan_out\[5\]' \
  'chain 5 on clk: ends on scan_out\[4\]' 'chain 6 on clk: flop 50, .* on .ring_clk., not clk' \
  'SE of 1 scan flops not on scan_en' '1 of [0-9]* scan inputs open' '^FAIL: '
.PHONY: check-floorplan-negative
check-floorplan-negative: cells
	rm -f $(FLOORPLAN_NEGATIVE_LOG)
	-$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/break_chains.tcl RUN_LOG_NAME_STEM=check_floorplan_negative > /dev/null 2>&1
	@grep -E '^(fault|FAIL|ok +chain)' $(FLOORPLAN_NEGATIVE_LOG) || true
	@missing=0; \
	for line in $(FLOORPLAN_NEGATIVE_FAILS); do \
	  grep -q -- "$$line" $(FLOORPLAN_NEGATIVE_LOG) || { echo "check_floorplan did not report: $$line"; missing=1; }; \
	done; \
	for n in 0 1 3 7 8; do \
	  grep -q "^ok    chain $$n on" $(FLOORPLAN_NEGATIVE_LOG) || { echo "check_floorplan did not pass the whole chain $$n"; missing=1; }; \
	done; \
	if grep -q '^PASS' $(FLOORPLAN_NEGATIVE_LOG); then echo "check_floorplan passed the broken chains"; exit 1; fi; \
	[ $$missing -eq 0 ] && echo "check_floorplan refused the broken chains, as it should"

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

# ECO on the routed database, as a variant of its own whose final report
# and GDS the ORFS targets write. The repair and its legalization leave
# 5_4_eco_place.odb, and the routing takes the changed nets from there. A
# routing attempt that stops on DRT-1231 removes that pin's net as well and
# leaves a flag, and the next attempt starts from the database it wrote. So
# does one whose markers outlast 10 iterations, after it removed every
# signal wire, and the next attempt then routes the whole block.
ECO_RESULTS = $(FLOW_WORK)/results/asap7/karoo_fde/eco
ECO_LOGS = $(FLOW_WORK)/logs/asap7/karoo_fde/eco
ECO_ATTEMPTS = 3
.PHONY: eco eco-route
eco: cells
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/
	rm -f $(ECO_RESULTS)/5_4_eco_place.odb $(ECO_RESULTS)/5_5_eco_full $(ECO_RESULTS)/6_1_fill.odb
	KAROO_ECO_SPEF=$(FLOW_RESULTS)/6_final.spef $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $(ECO_RESULTS)/5_4_eco_place.odb
	$(MAKE) --no-print-directory eco-route

eco-route: cells
	rm -f $(ECO_RESULTS)/6_1_fill.odb
	@for attempt in $$(seq $(ECO_ATTEMPTS)); do \
	  $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route_$$attempt; \
	  if [ -f $(ECO_RESULTS)/6_1_fill.odb ]; then break; fi; \
	  if [ ! -f $(ECO_RESULTS)/5_5_eco_retry ]; then echo "ECO routing failed, see $(ECO_LOGS)/5_5_eco_route_$$attempt.log"; exit 1; fi; \
	done
	test -f $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds

# The flow's own static drop analysis of the final database, at its own
# power, with the worst point of each rail (run record "Full pass 5")
.PHONY: stock-ir
stock-ir: cells
	rm -f $(ECO_LOGS)/stock_ir.log
	STOCK_IR_OUT=$(abspath $(BUILD))/stock_ir $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/scripts/stock_ir.tcl RUN_LOG_NAME_STEM=stock_ir > /dev/null
	grep '^STOCK_IR' $(ECO_LOGS)/stock_ir.log

# Checks on the final layout that sign-off does not make, on the ECO's result
FINAL_RESULTS = $(ECO_RESULTS)
.PHONY: cells-check-final check-floorplan-final clock-tree scan-shift-final signoff

cells-check-final: cells
	tclsh scripts/check_cells.tcl $(CELL_LISTS)/approved.txt $(FINAL_RESULTS)/6_final.v $(FLOW_MACROS)

check-floorplan-final: cells
	rm -f $(FLOW_LOGS)/check_floorplan_final.log
	-CHECK_ODB=$(FINAL_RESULTS)/6_final.odb $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_final
	@grep -q '^PASS' $(FLOW_LOGS)/check_floorplan_final.log

# insertion delay and skew, one corner and one mode a session
CLOCK_CORNERS = slow fast
CLOCK_MODES = func shift
clock-tree: cells
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  for mode in $(CLOCK_MODES); do \
	    log=$(FLOW_LOGS)/clock_tree_$${corner}_$${mode}.log; \
	    rm -f $$log; \
	    CHECK_ODB=$(FINAL_RESULTS)/6_final.odb CHECK_SPEF=$(FINAL_RESULTS)/6_final.spef \
	    CHECK_SDC=$(CURDIR)/flow/constraints/$$mode.sdc CHECK_CORNER=$$corner CHECK_MODE=$$mode \
	      $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_clock_tree.tcl RUN_LOG_NAME_STEM=clock_tree_$${corner}_$${mode} > /dev/null 2>&1; \
	    grep -E '^(ok|FAIL)' $$log || echo "FAIL no result in $$log"; \
	    grep -q '^PASS' $$log || status=1; \
	  done; \
	done; \
	exit $$status

scan-shift-final: cells
	BUILD=$(BUILD) SCAN_SHIFT_WORK=$(BUILD)/scan_shift_final bash tests/scan_shift/run.sh $(FINAL_RESULTS)/6_final.v $(FLOW_REPORTS)/scan_chains.rpt

# The whole level from the sources: flow to GDS, the ECO, the views and
# their checks, the sign-off command on every check, then our own checks.
# Every step after the ECO runs; the target fails if any did. Each step's
# time goes to signoff-times.txt, and stage-times lists the flow's stages.
SIGNOFF_TIMES = $(abspath $(BUILD))/signoff-times.txt
signoff: cells
	@: > $(SIGNOFF_TIMES); status=0; \
	step() { local name=$$1 begin=$$SECONDS result=pass; shift; "$$@" || { result=FAIL; status=1; }; \
	  echo "$$name $$((SECONDS - begin)) s $$result" | tee -a $(SIGNOFF_TIMES); }; \
	step flow $(MAKE) --no-print-directory finish; \
	[ $$status -ne 0 ] || step eco $(MAKE) --no-print-directory eco; \
	if [ $$status -eq 0 ]; then \
	  step views $(MAKE) --no-print-directory -j3 views-build; \
	  step views-compare $(MAKE) --no-print-directory views-compare; \
	  step views-sdc-check $(MAKE) --no-print-directory -j2 views-sdc-check; \
	  step signoff signoff run signoff/karoo_fde.toml -D results=$(FINAL_RESULTS) -D views=$(VIEWS_BUILD) -j 8 --record --out $(BUILD)/signoff/full; \
	  for check in cells-check-final check-floorplan-final clock-tree scan-shift-final reset-x; do \
	    step $$check $(MAKE) --no-print-directory $$check; \
	  done; \
	fi; \
	$(MAKE) --no-print-directory stage-times; \
	cat $(SIGNOFF_TIMES); \
	exit $$status

# elapsed time of each flow and ECO stage, from the flow's logs
.PHONY: stage-times
stage-times:
	@for log in $(FLOW_LOGS)/[1-6]_*.log $(ECO_LOGS)/[5-6]_*.log; do \
	  elapsed=$$(sed -n 's/^Elapsed time: \([0-9:.]*\).*/\1/p' $$log | tail -1); \
	  [ -z "$$elapsed" ] || echo "$$(basename $$(dirname $$log))/$$(basename $$log .log) $$elapsed"; \
	done

# The clock check must refuse a database without a tree
.PHONY: clock-tree-negative
clock-tree-negative: cells
	rm -f $(FLOW_LOGS)/clock_tree_negative.log
	-CHECK_ODB=$(FLOW_RESULTS)/3_place.odb CHECK_SPEF=placement CHECK_SDC=$(CURDIR)/flow/constraints/func.sdc \
	  CHECK_CORNER=slow CHECK_MODE=func \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_clock_tree.tcl RUN_LOG_NAME_STEM=clock_tree_negative > /dev/null 2>&1
	@grep -E '^(ok|FAIL)' $(FLOW_LOGS)/clock_tree_negative.log
	@if grep -q '^PASS' $(FLOW_LOGS)/clock_tree_negative.log; then \
	  echo "check_clock_tree passed a database without a clock tree"; exit 1; \
	elif grep -q '^FAIL: ' $(FLOW_LOGS)/clock_tree_negative.log; then \
	  echo "check_clock_tree refused the database without a clock tree, as it should"; \
	else \
	  echo "check_clock_tree gave no verdict"; exit 1; \
	fi

# hand-off views for the baseband top
include flow/views.mk

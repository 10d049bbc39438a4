# Hand-off views of the routed block for the baseband top

VIEWS_BUILD ?= $(abspath $(BUILD))/views
VIEWS_CORNERS = slow typical fast
VIEWS_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),karoo_fde_$(corner).lib karoo_fde_$(corner)_early.lib)
VIEWS_COMMITTED = karoo_fde.lef $(VIEWS_LIBERTY)
VIEWS_SDC_MODES = func shift
VIEWS_SDC_RUNS = $(foreach mode,$(VIEWS_SDC_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner)))
VIEWS_COPIES = karoo_fde.gds karoo_fde.v karoo_fde.spef $(foreach run,$(VIEWS_SDC_RUNS),karoo_fde_$(run).sdc)

# The timing sessions are single-threaded, so four threads serve every view
VIEWS_ORFS = $(ORFS) NUM_CORES=4

.PHONY: views views-build views-compare views-compare-negative cell-report cell-report-negative

# views/ holds the committed abstract and timing models, which sign-off
# compares with those that views-build writes
views: views-build
	mkdir -p views
	cp $(addprefix $(VIEWS_BUILD)/,$(VIEWS_COMMITTED)) views/

views-build: $(addprefix $(VIEWS_BUILD)/,$(VIEWS_COMMITTED) $(VIEWS_COPIES)) cell-report

# layout, netlist and parasitics
# The flow extracts once, with the kit's single set of RC rules, so one SPEF
# serves every corner.
$(VIEWS_BUILD)/karoo_fde.gds: $(FINAL_RESULTS)/6_final.gds
	mkdir -p $(VIEWS_BUILD)
	cp $< $@

$(VIEWS_BUILD)/karoo_fde.v: $(FINAL_RESULTS)/6_final.v
	mkdir -p $(VIEWS_BUILD)
	cp $< $@

$(VIEWS_BUILD)/karoo_fde.spef: $(FINAL_RESULTS)/6_final.spef
	mkdir -p $(VIEWS_BUILD)
	cp $< $@

# constraints by mode and corner for the top
# One sta session a mode and corner reads the flow's SDC as sign-off does,
# and keeps the block's figures for views-sdc-check. The port budgets count
# from the register nearest the mean clock arrival, which is a different
# register at each corner, so each corner gets a file of its own.
VIEWS_TOP_SDC = $(VIEWS_BUILD)/top_sdc
views_sdc_mode = $(firstword $(subst _, ,$(1)))
views_sdc_corner = $(lastword $(subst _, ,$(1)))
views_sdc_liberty = $$($(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  print-$(patsubst slow,WC,$(patsubst typical,TC,$(patsubst fast,BC,$(1))))_NLDM_LIB_FILES print-ADDITIONAL_LIBS | sed 's/^[A-Z_]*: //')

$(VIEWS_TOP_SDC)/resolve_%.tsv $(VIEWS_TOP_SDC)/block_%.tsv: $(FINAL_RESULTS)/6_final.v $(FINAL_RESULTS)/6_final.spef \
    $(foreach mode,$(VIEWS_SDC_MODES),flow/constraints/$(mode).sdc) scripts/write_top_sdc.tcl scripts/check_top_sdc.tcl
	mkdir -p $(VIEWS_TOP_SDC)
	TOP_SDC_MODE=$(call views_sdc_mode,$*) TOP_SDC_CORNER=$(call views_sdc_corner,$*) \
	  TOP_SDC_SOURCE=flow/constraints/$(call views_sdc_mode,$*).sdc TOP_SDC_RESULTS=$(FINAL_RESULTS) \
	  TOP_SDC_FOLDER=$(VIEWS_TOP_SDC) TOP_SDC_LIBERTY="$(call views_sdc_liberty,$(call views_sdc_corner,$*))" \
	  sta -no_init -no_splash -exit scripts/write_top_sdc.tcl > $(VIEWS_TOP_SDC)/resolve_$*.log

$(VIEWS_BUILD)/karoo_fde_func_%.sdc: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP_SDC)/resolve_func_$(corner).tsv)
	tclsh scripts/write_top_sdc.tcl func $(VIEWS_TOP_SDC) flow/constraints/func.sdc $(FINAL_RESULTS) $@ $*

$(VIEWS_BUILD)/karoo_fde_shift_%.sdc: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP_SDC)/resolve_shift_$(corner).tsv)
	tclsh scripts/write_top_sdc.tcl shift $(VIEWS_TOP_SDC) flow/constraints/shift.sdc $(FINAL_RESULTS) $@ $*

.SECONDARY: $(foreach run,$(VIEWS_SDC_RUNS),$(VIEWS_TOP_SDC)/resolve_$(run).tsv $(VIEWS_TOP_SDC)/block_$(run).tsv)

# the top's SDC against the block's own, a mode and corner a session; run
# with -j2. VIEWS_SDCS names another folder of SDCs to check, such as a
# release's, and VIEWS_SDC_CHECK a folder for its figures.
VIEWS_SDCS ?= $(VIEWS_BUILD)
VIEWS_SDC_CHECK ?= $(VIEWS_TOP_SDC)/check

define views_sdc_session
mkdir -p $(2)
TOP_SDC_MODE=$(call views_sdc_mode,$(3)) TOP_SDC_CORNER=$(call views_sdc_corner,$(3)) TOP_SDC_FILE=$(1) \
  TOP_SDC_RESULTS=$(FINAL_RESULTS) TOP_SDC_FOLDER=$(2) TOP_SDC_LIBERTY="$(call views_sdc_liberty,$(call views_sdc_corner,$(3)))" \
  sta -no_init -no_splash -exit scripts/check_top_sdc.tcl > $(2)/top_$(3).log
endef

$(VIEWS_SDC_CHECK)/top_%.tsv: $(VIEWS_SDCS)/karoo_fde_%.sdc \
    $(FINAL_RESULTS)/6_final.v $(FINAL_RESULTS)/6_final.spef scripts/check_top_sdc.tcl
	$(call views_sdc_session,$(VIEWS_SDCS)/karoo_fde_$*.sdc,$(VIEWS_SDC_CHECK),$*)

.PHONY: views-sdc-check views-sdc-check-negative
views-sdc-check: $(foreach run,$(VIEWS_SDC_RUNS),$(VIEWS_TOP_SDC)/block_$(run).tsv $(VIEWS_SDC_CHECK)/top_$(run).tsv)
	tclsh scripts/check_top_sdc.tcl $(VIEWS_TOP_SDC) $(VIEWS_SDC_CHECK) "$(VIEWS_SDC_MODES)" "$(VIEWS_CORNERS)" \
	  | tee $(VIEWS_SDC_CHECK)/check.rpt; exit $${PIPESTATUS[0]}

# The check must refuse a file with one port delay moved by 5 ps
VIEWS_SDC_NEGATIVE = $(VIEWS_TOP_SDC)/negative

$(VIEWS_SDC_NEGATIVE)/karoo_fde_func_slow.sdc: $(VIEWS_BUILD)/karoo_fde_func_slow.sdc
	mkdir -p $(VIEWS_SDC_NEGATIVE)
	sed '0,/-max 450 \[get_ports smp_\*\]/s//-max 455 [get_ports smp_*]/' $< > $@
	! cmp -s $< $@

$(VIEWS_SDC_NEGATIVE)/top_func_slow.tsv: $(VIEWS_SDC_NEGATIVE)/karoo_fde_func_slow.sdc scripts/check_top_sdc.tcl
	$(call views_sdc_session,$<,$(VIEWS_SDC_NEGATIVE),func_slow)

views-sdc-check-negative: $(VIEWS_TOP_SDC)/block_func_slow.tsv $(VIEWS_SDC_NEGATIVE)/top_func_slow.tsv
	@if tclsh scripts/check_top_sdc.tcl $(VIEWS_TOP_SDC) $(VIEWS_SDC_NEGATIVE) func slow > $(VIEWS_SDC_NEGATIVE)/check.rpt; then \
	  cat $(VIEWS_SDC_NEGATIVE)/check.rpt; echo "views-sdc-check passed a file with one port delay moved"; exit 1; \
	elif grep -q '^FAIL func slow: .* (setup smp_' $(VIEWS_SDC_NEGATIVE)/check.rpt; then \
	  cat $(VIEWS_SDC_NEGATIVE)/check.rpt; echo "views-sdc-check refused the moved port delay, as it should"; \
	else \
	  cat $(VIEWS_SDC_NEGATIVE)/check.rpt; echo "views-sdc-check failed, but not on the moved port delay"; exit 1; \
	fi

# abstract
$(VIEWS_BUILD)/karoo_fde.lef: $(FINAL_RESULTS)/6_final.odb scripts/write_abstract.tcl | cells
	mkdir -p $(VIEWS_BUILD)
	VIEWS_ODB=$(FINAL_RESULTS)/6_final.odb VIEWS_LEF=$@ \
	  $(VIEWS_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/write_abstract.tcl RUN_LOG_NAME_STEM=views_abstract

# timing models, one session a corner
# The models read the functional SDC without set_driving_cell, since the
# clock port's driver would otherwise count into every arc.
$(VIEWS_BUILD)/model_func.sdc: flow/constraints/func.sdc
	mkdir -p $(VIEWS_BUILD)
	sed '/^\s*set_driving_cell\s/d' $< > $@
	! grep -q set_driving_cell $@

# The session measures the flat arcs with the SDC's derates and writes them
# into the late model and the early one. Of the two patterns make takes the
# one with the shorter stem, so karoo_fde_slow_early.lib is the slow corner's.
VIEWS_ARCS = $(VIEWS_BUILD)/arcs
$(VIEWS_ARCS)/flat_%.tsv $(VIEWS_BUILD)/karoo_fde_%.lib $(VIEWS_BUILD)/karoo_fde_%_early.lib: $(FINAL_RESULTS)/6_final.odb $(FINAL_RESULTS)/6_final.spef \
    $(VIEWS_BUILD)/model_func.sdc scripts/write_liberty.tcl scripts/port_arcs.tcl | cells
	VIEWS_CORNER=$* VIEWS_ODB=$(FINAL_RESULTS)/6_final.odb VIEWS_SPEF=$(FINAL_RESULTS)/6_final.spef \
	  VIEWS_SDC=$(VIEWS_BUILD)/model_func.sdc VIEWS_ARCS=$(VIEWS_ARCS)/flat_$*.tsv \
	  VIEWS_LIBERTY=$(VIEWS_BUILD)/karoo_fde_$*.lib VIEWS_LIBERTY_EARLY=$(VIEWS_BUILD)/karoo_fde_$*_early.lib \
	  $(VIEWS_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/write_liberty.tcl RUN_LOG_NAME_STEM=views_liberty_$*

# approved-list report of the routed netlist
cell-report: cells
	mkdir -p $(VIEWS_BUILD)
	tclsh scripts/cell_report.tcl $(CELL_LISTS)/approved.txt $(FINAL_RESULTS)/6_final.v \
	  $(VIEWS_BUILD)/karoo_fde_cells.rpt $(FLOW_MACROS)

# The report must fail a netlist with one full adder in it
cell-report-negative: cells
	mkdir -p $(VIEWS_BUILD)/negative
	sed '0,/^ *NAND2xp5_ASAP7_75t_R /s//  FAx1_ASAP7_75t_R /' $(FINAL_RESULTS)/6_final.v > $(VIEWS_BUILD)/negative/off_list.v
	@if tclsh scripts/cell_report.tcl $(CELL_LISTS)/approved.txt $(VIEWS_BUILD)/negative/off_list.v \
	    $(VIEWS_BUILD)/negative/cells.rpt $(FLOW_MACROS) > /dev/null; then \
	  echo "cell_report passed a netlist with a full adder"; exit 1; \
	else \
	  grep -E 'OFF THE LIST|^FAIL' $(VIEWS_BUILD)/negative/cells.rpt; \
	  echo "cell_report refused the full adder, as it should"; \
	fi

# the models against flat timing of the block, a corner at a time
# VIEWS_MODELS names another folder of models to compare, such as a
# release's, with the flat figures of this build's database.
VIEWS_COMPARE = $(VIEWS_BUILD)/compare
VIEWS_MODELS ?= $(VIEWS_BUILD)
VIEWS_COMPARE_RUN = VIEWS_NETLIST=$(FINAL_RESULTS)/6_final.v VIEWS_SDC=$(VIEWS_BUILD)/model_func.sdc \
  VIEWS_LEF=$(VIEWS_BUILD)/karoo_fde.lef $(VIEWS_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/compare_views.tcl

views-compare: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_ARCS)/flat_$(corner).tsv \
    $(VIEWS_MODELS)/karoo_fde_$(corner).lib $(VIEWS_MODELS)/karoo_fde_$(corner)_early.lib) \
    $(VIEWS_BUILD)/karoo_fde.lef scripts/compare_views.tcl scripts/port_arcs.tcl | cells
	@mkdir -p $(VIEWS_COMPARE); \
	status=0; \
	for corner in $(VIEWS_CORNERS); do \
	  VIEWS_CORNER=$$corner VIEWS_ARCS=$(VIEWS_ARCS)/flat_$$corner.tsv VIEWS_REPORT=$(VIEWS_COMPARE)/$$corner.rpt \
	    VIEWS_LIBERTY=$(VIEWS_MODELS)/karoo_fde_$$corner.lib VIEWS_LIBERTY_EARLY=$(VIEWS_MODELS)/karoo_fde_$${corner}_early.lib \
	    $(VIEWS_COMPARE_RUN) RUN_LOG_NAME_STEM=views_compare_$$corner > $(VIEWS_COMPARE)/$$corner.log 2>&1 || status=1; \
	  if [ -s $(VIEWS_COMPARE)/$$corner.rpt ]; then cat $(VIEWS_COMPARE)/$$corner.rpt; \
	  else echo "FAIL: no comparison at the $$corner corner, see $(VIEWS_COMPARE)/$$corner.log"; status=1; fi; \
	  echo; \
	done; \
	exit $$status

# The comparison must fail the slow model with one setup check 2 ps short
VIEWS_NEGATIVE = $(VIEWS_COMPARE)/negative
views-compare-negative: $(VIEWS_ARCS)/flat_slow.tsv $(VIEWS_BUILD)/karoo_fde_slow.lib $(VIEWS_BUILD)/karoo_fde_slow_early.lib \
    $(VIEWS_BUILD)/karoo_fde.lef scripts/compare_views.tcl scripts/port_arcs.tcl | cells
	mkdir -p $(VIEWS_NEGATIVE)
	cp $(VIEWS_BUILD)/karoo_fde_slow_early.lib $(VIEWS_NEGATIVE)/
	awk '/pin\("coef_valid"\)/ { found = 1 } \
	  found && /setup_rising/ { setup = 1 } \
	  setup && /values\(/ { match($$0, /[-0-9.]+/); \
	    $$0 = substr($$0, 1, RSTART - 1) sprintf("%.5f", substr($$0, RSTART, RLENGTH) - 2) substr($$0, RSTART + RLENGTH); \
	    found = 0; setup = 0 } \
	  { print }' $(VIEWS_BUILD)/karoo_fde_slow.lib > $(VIEWS_NEGATIVE)/karoo_fde_slow.lib
	@if VIEWS_CORNER=slow VIEWS_ARCS=$(VIEWS_ARCS)/flat_slow.tsv VIEWS_REPORT=$(VIEWS_NEGATIVE)/slow.rpt \
	    VIEWS_LIBERTY=$(VIEWS_NEGATIVE)/karoo_fde_slow.lib VIEWS_LIBERTY_EARLY=$(VIEWS_NEGATIVE)/karoo_fde_slow_early.lib \
	    $(VIEWS_COMPARE_RUN) RUN_LOG_NAME_STEM=views_compare_negative > $(VIEWS_NEGATIVE)/slow.log 2>&1; then \
	  echo "compare_views passed a model with coef_valid's setup 2 ps short"; exit 1; \
	elif grep -q '^  setup  *coef_valid ' $(VIEWS_NEGATIVE)/slow.rpt && grep -q '^FAIL: 1 optimistic' $(VIEWS_NEGATIVE)/slow.rpt; then \
	  grep -E 'coef_valid|^FAIL' $(VIEWS_NEGATIVE)/slow.rpt; \
	  echo "compare_views refused the model with coef_valid's setup 2 ps short, as it should"; \
	else \
	  echo "compare_views failed without naming coef_valid's setup, see $(VIEWS_NEGATIVE)/slow.rpt"; exit 1; \
	fi

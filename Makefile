SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
NUM_CORES ?= 8
export TMPDIR ?= /tmp

WORK_HOME := $(CURDIR)/build/flow
RESULTS := $(WORK_HOME)/results/asap7/pmx/$(FLOW_VARIANT)
REPORTS := $(WORK_HOME)/reports/asap7/pmx/$(FLOW_VARIANT)
LOGS := $(WORK_HOME)/logs/asap7/pmx/$(FLOW_VARIANT)

# the platform's config.mk overwrites DONT_USE_CELLS, so the list goes on the command line.
# synthesis maps plain flops only. once the flops are swapped, the resizer may size the
# scan flops (SDFH), which otherwise all stay at the x1 drive that synthesis gave them.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
DONT_USE_LAYOUT := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*

ORFS_COMMAND = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES)
ORFS_SYNTH := $(ORFS_COMMAND) DONT_USE_CELLS='$(DONT_USE_CELLS)'
ORFS := $(ORFS_COMMAND) DONT_USE_CELLS='$(DONT_USE_LAYOUT)'

# stage keys
# ORFS compares file dates, which a fresh checkout resets, so each stage is keyed on a hash of its
# inputs' content and of the command-line settings, and the upstream key is part of every later key
VERILOG_FILES ?= $(addprefix $(CURDIR)/,$(shell flow/design_files.py design.json))
SYNTH_INPUTS := design.json flow/design_files.py flow/config.mk flow/pmx_func.sdc $(VERILOG_FILES)
FLOORPLAN_INPUTS := flow/scan_swap.tcl flow/floorplan.tcl flow/pdn.tcl
PLACE_INPUTS := flow/pins.tcl flow/supplies.tcl flow/scan_stitch.tcl flow/pre_detail_place.tcl
CTS_INPUTS := flow/pre_cts.tcl flow/post_cts.tcl flow/clock_lib.tcl
ROUTE_INPUTS := flow/pre_global_route.tcl flow/post_global_route.tcl flow/eco_lib.tcl flow/clock_lib.tcl \
	flow/eco_port_names.tcl

key = $(shell (echo '$(1)'; cat $(2)) | sha1sum | cut -c1-16)
# a sub-make gets the command line's settings in another order, so they are sorted
SETTINGS := $(NUM_CORES) $(DONT_USE_CELLS) $(DONT_USE_LAYOUT) $(sort $(filter-out SIGNOFF_FLAGS=%,$(MAKEOVERRIDES)))
SYNTH_KEY := $(call key,$(SETTINGS),$(SYNTH_INPUTS))
FLOORPLAN_KEY := $(call key,$(SYNTH_KEY),$(FLOORPLAN_INPUTS))
PLACE_KEY := $(call key,$(FLOORPLAN_KEY),$(PLACE_INPUTS))
CTS_KEY := $(call key,$(PLACE_KEY),$(CTS_INPUTS))
ROUTE_KEY := $(call key,$(CTS_KEY),$(ROUTE_INPUTS))

SYNTH_STAMP := $(RESULTS)/synth.$(SYNTH_KEY).stamp
FLOORPLAN_STAMP := $(RESULTS)/floorplan.$(FLOORPLAN_KEY).stamp
PLACE_STAMP := $(RESULTS)/place.$(PLACE_KEY).stamp
CTS_STAMP := $(RESULTS)/cts.$(CTS_KEY).stamp
ROUTE_STAMP := $(RESULTS)/route.$(ROUTE_KEY).stamp
FINAL_STAMP := $(RESULTS)/final.$(ROUTE_KEY).stamp

.PHONY: synth floorplan place cts route final flow-ci clean-flow

synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
place: $(PLACE_STAMP)
cts: $(CTS_STAMP)
route: $(ROUTE_STAMP)
final: $(FINAL_STAMP)

$(SYNTH_STAMP):
	rm -f $(RESULTS)/synth.*.stamp $(RESULTS)/clock_period.txt
	$(ORFS_SYNTH) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(FLOORPLAN_STAMP): $(SYNTH_STAMP)
	rm -f $(RESULTS)/floorplan.*.stamp
	$(ORFS) do-floorplan
	touch $@

$(PLACE_STAMP): $(FLOORPLAN_STAMP)
	rm -f $(RESULTS)/place.*.stamp
	$(ORFS) do-place
	touch $@

$(CTS_STAMP): $(PLACE_STAMP)
	rm -f $(RESULTS)/cts.*.stamp
	$(ORFS) do-cts
	touch $@

$(ROUTE_STAMP): $(CTS_STAMP)
	rm -f $(RESULTS)/route.*.stamp
	$(ORFS) do-route
	touch $@

# fill, the final report with its netlist, parasitics and DEF, and the merged GDS
$(FINAL_STAMP): $(ROUTE_STAMP)
	rm -f $(RESULTS)/final.*.stamp
	$(ORFS) do-finish do-gds
	touch $@

# the two ECO stages on the main flow's routed database; neither changes a wire. the timing
# stage (flow/eco_timing.tcl) gives the cells of paths that miss setup by less than 3 ps and the
# drivers of nets over 300 ps of slew their SLVT twins, and the cells of paths that miss hold by less
# than 2 ps a slower twin, as the variant NAME_timing; the clock trim (flow/eco_trim.tcl) gives the
# clock buffers and gates whose sinks are all early a slower twin, as the variant NAME_trim, which
# gets its own fill, final report and GDS.
TIMING_VARIANT := $(FLOW_VARIANT)_timing
TIMING_RESULTS := $(WORK_HOME)/results/asap7/pmx/$(TIMING_VARIANT)
TIMING_KEY := $(call key,$(ROUTE_KEY),flow/eco_extract.tcl flow/eco_timing.tcl flow/eco_lib.tcl flow/clock_lib.tcl)
TIMING_STAMP := $(TIMING_RESULTS)/timing.$(TIMING_KEY).stamp
ORFS_TIMING := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(TIMING_VARIANT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_LAYOUT)'
TRIM_VARIANT := $(FLOW_VARIANT)_trim
TRIM_RESULTS := $(WORK_HOME)/results/asap7/pmx/$(TRIM_VARIANT)
TRIM_KEY := $(call key,$(TIMING_KEY),flow/eco_trim.tcl flow/eco_lib.tcl flow/clock_lib.tcl)
TRIM_STAMP := $(TRIM_RESULTS)/trim.$(TRIM_KEY).stamp
ORFS_TRIM := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(TRIM_VARIANT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_LAYOUT)'

.PHONY: eco-timing eco-trim
eco-timing: $(TIMING_STAMP)
eco-trim: $(TRIM_STAMP)

$(TIMING_STAMP): $(ROUTE_STAMP)
	rm -f $(TIMING_RESULTS)/timing.*.stamp
	mkdir -p $(TIMING_RESULTS)
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.sdc $(TIMING_RESULTS)/
	PMX_ECO_RESULTS=$(TIMING_RESULTS) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl \
		RUN_LOG_NAME_STEM=5_4_timing_extract
	PMX_ECO_RESULTS=$(TIMING_RESULTS) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl \
		RUN_LOG_NAME_STEM=5_5_timing
	touch $@

$(TRIM_STAMP): $(TIMING_STAMP)
	rm -f $(TRIM_RESULTS)/trim.*.stamp
	mkdir -p $(TRIM_RESULTS)
	cp $(TIMING_RESULTS)/1_2_yosys.v $(TIMING_RESULTS)/1_synth.sdc $(TRIM_RESULTS)/
	PMX_ECO_INPUT=$(TIMING_RESULTS) PMX_ECO_RESULTS=$(TRIM_RESULTS) $(ORFS_TIMING) run \
		RUN_SCRIPT=$(CURDIR)/flow/eco_trim.tcl RUN_LOG_NAME_STEM=5_6_trim
	$(ORFS_TRIM) do-finish do-gds
	touch $@

# the last stage, whose variant the sign-off targets, the own scripts and the views judge
LAST_ROUND := eco-trim
LAST_VARIANT := $(TRIM_VARIANT)
LAST_RESULTS := $(TRIM_RESULTS)

# checks on the placed design
flow-ci: place
	PMX_DB=$(RESULTS)/3_place.odb openroad -exit -no_init -no_splash -threads $(NUM_CORES) flow/check_place.tcl \
		-metrics /dev/null 2>&1 | tee $(LOGS)/check_place.log
	PMX_DB=$(RESULTS)/3_place.odb PMX_FLOORPLAN_DB=$(RESULTS)/2_1_floorplan.odb \
		openroad -exit -no_init -no_splash scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

clean-flow:
	rm -rf $(WORK_HOME)/results/asap7/pmx/$(FLOW_VARIANT) $(REPORTS) $(LOGS) \
		$(WORK_HOME)/objects/asap7/pmx/$(FLOW_VARIANT)

# verification
.PHONY: ci bench xcheck xcheck-bad model cases early

RTL_FILES := $(shell flow/design_files.py design.json)
XCHECK_FILES := $(RTL_FILES) tb/fakeram7_64x256.sv tb/cells/ICGx2_ASAP7_75t_R.sv tb/pmx_xcheck_tb.sv

# coverage joins the bench checks from RTL freeze on
bench:
	signoff run signoff/pmx.toml --only lock,design,bench,mutants,coverage --out build/signoff/bench

$(CURDIR)/build/xcheck/xcheck.vvp: $(XCHECK_FILES)
	mkdir -p $(dir $@)
	iverilog -g2012 -o $@ $(XCHECK_FILES)

# no control output may be unknown after reset; xcheck-bad skips the reset and must fail
xcheck: $(CURDIR)/build/xcheck/xcheck.vvp
	vvp -n $< | tee build/xcheck/xcheck.log
	grep -q '^XCHECK PASS' build/xcheck/xcheck.log

xcheck-bad: $(CURDIR)/build/xcheck/xcheck.vvp
	vvp -n $< +skip_reset | tee build/xcheck/xcheck_bad.log
	grep -q '^XCHECK FAIL' build/xcheck/xcheck_bad.log

model:
	murphi/run

cases:
	python3 model/make_cases.py

early: place
	signoff run signoff/pmx.toml -D variant=$(FLOW_VARIANT) --early $(RESULTS)/3_place.odb --out build/signoff/early

ci: bench xcheck xcheck-bad flow-ci early

# own checks on the routed design, beside the signoff command
.PHONY: signoff scan-shift clock-insertion check-cells check-routed

scan-shift: $(LAST_ROUND)
	scripts/scan_shift.py $(LAST_RESULTS)/6_final.v --work build/scan_shift --threads $(NUM_CORES)

# insertion delay and skew are a hand-off figure: one session a corner
clock-insertion: $(LAST_ROUND)
	status=0; for corner in SS TT FF; do \
		PMX_CORNER=$$corner PMX_DB=$(LAST_RESULTS)/6_final.odb PMX_SPEF=$(LAST_RESULTS)/6_final.spef \
			openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/clock_insertion.tcl \
			2>&1 | tee build/clock_insertion_$$corner.log | grep -E '^(corner|  |insertion|skew|clk_cfg|CLOCK)'; \
		grep -q '^CLOCK PASS' build/clock_insertion_$$corner.log || status=1; \
	done; exit $$status

check-cells: $(LAST_ROUND)
	PMX_DB=$(LAST_RESULTS)/6_final.odb openroad -exit -no_init -no_splash scripts/check_cells.tcl

check-routed: $(LAST_ROUND)
	PMX_DB=$(LAST_RESULTS)/6_final.odb PMX_FLOORPLAN_DB=$(RESULTS)/2_1_floorplan.odb \
		openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# hand-off views
# with several corners loaded, write_timing_model gives every view the worst arcs of all of them,
# so each corner gets a session of its own
.PHONY: views
VIEWS := build/views

views: $(LAST_ROUND)
	mkdir -p $(VIEWS)
	for corner in SS TT FF; do \
		PMX_CORNER=$$corner PMX_DB=$(LAST_RESULTS)/6_final.odb PMX_SPEF=$(LAST_RESULTS)/6_final.spef PMX_OUT=$(VIEWS) \
			openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/handoff_views.tcl \
			2>&1 | tee $(LOGS)/views_$$corner.log || exit 1; \
	done
	cp $(LAST_RESULTS)/6_final.v $(VIEWS)/pmx.v
	cp $(LAST_RESULTS)/6_final.sdc $(VIEWS)/pmx.sdc
	cp $(LAST_RESULTS)/6_final.gds $(VIEWS)/pmx.gds

# hand-off views against the routed database: outline and pins of the abstract, every corner's model
# against flat timing, the parasitics' nets against the netlist. views-check-bad raises one setup arc
# of the SS model by 50 ps and must fail.
.PHONY: views-check views-check-bad
VIEWS_BAD := build/views_bad

views-check: $(LAST_ROUND)
	scripts/check_views.py --views $(VIEWS) --db $(LAST_RESULTS)/6_final.odb --threads $(NUM_CORES) \
		--work build/views_check | tee build/views_check.log
	grep -q '^VIEWS PASS' build/views_check.log

views-check-bad: $(LAST_ROUND)
	rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	ln -s $(CURDIR)/$(VIEWS)/* $(VIEWS_BAD)/
	rm $(VIEWS_BAD)/pmx_SS.lib
	awk '/timing_type : setup_rising;/ && !done { armed = 1 } \
		armed && /values\("/ { split($$0, part, "\""); $$0 = part[1] "\"" sprintf("%.5f", part[2] + 50) "\"" part[3]; armed = 0; done = 1 } \
		{ print }' $(VIEWS)/pmx_SS.lib > $(VIEWS_BAD)/pmx_SS.lib
	! scripts/check_views.py --views $(VIEWS_BAD) --db $(LAST_RESULTS)/6_final.odb --threads $(NUM_CORES) \
		--corners SS --work build/views_check_bad | tee build/views_check_bad.log
	grep -q '^VIEWS FAIL: liberty SS setup' build/views_check_bad.log

# the whole sign-off of the ECO variant: the command, then every own script; all run, and any failure
# fails the target. SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
signoff: $(LAST_ROUND)
	status=0; \
	signoff run signoff/pmx.toml -D variant=$(LAST_VARIANT) --out build/signoff/$(LAST_VARIANT) -j $(NUM_CORES) \
		$(SIGNOFF_FLAGS) \
		|| status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory xcheck-bad || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory clock-insertion || status=1; \
	$(MAKE) --no-print-directory check-cells || status=1; \
	$(MAKE) --no-print-directory check-routed || status=1; \
	exit $$status

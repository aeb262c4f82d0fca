# Watrous-EQ implementation

include tools/tools.mk

PYTHON ?= python3
BUILD ?= build
RTL ?= rtl

LEVELS := weq_slice weq_top
rtl_folders_weq_slice := common slice
rtl_folders_weq_top := common top slice

LAYOUT_STEPS := 1_floorplan 2_pins 3_macros 4_power 5_scan_swap 6_global_place 7_scan_stitch 8_detail_place \
	9_clock_tree 10_global_route 11_detail_route 12_eco 13_finish
ROUTED_STEPS := 9_clock_tree 10_global_route 11_detail_route 12_eco 13_finish
script_1_floorplan := flow/floorplan.tcl
script_2_pins := flow/pins.tcl
script_3_macros := flow/macros.tcl
script_4_power := flow/power.tcl
script_5_scan_swap := flow/scan_swap.tcl
script_6_global_place := flow/global_place.tcl
script_7_scan_stitch := flow/scan_stitch.tcl
script_8_detail_place := flow/detail_place.tcl
script_9_clock_tree := flow/clock_tree.tcl
script_10_global_route := flow/global_route.tcl
script_11_detail_route := flow/detail_route.tcl
script_12_eco := flow/eco.tcl
script_13_finish := flow/finish.tcl

COMMON := flow/platform.tcl flow/common.tcl
ABSTRACT_CORNERS := SS FF TT

.PHONY: all flow synth floorplan place route abstract equiv handoff base-handoff images xcheck access-check scan-shift scan-shift-negative flat-timing signoff ci clean FORCE
all: flow
flow: route
synth: $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
route: $(addprefix route-,$(LEVELS))
equiv: $(addprefix equiv-,$(LEVELS))
handoff: base-handoff
base-handoff: $(addprefix handoff-,$(LEVELS))
abstract: $(BUILD)/weq_slice/abstract/done

# Inputs of each step, by content
stamp = $(BUILD)/$(1)/stamps/$(2)
step_inputs = $(COMMON) constraints/$(1).func.sdc $(script_$(2)) \
	$(if $(filter $(ROUTED_STEPS),$(2)),flow/corners.tcl $(LAYOUT_HOOKS_FILE) flow/config/$(1).tcl,flow/config/$(1).tcl@before:Clock) \
	$(if $(filter 13_finish,$(2)),flow/gds.py) \
	$(if $(filter 2_pins,$(2)),flow/pins_$(1).tcl) $(if $(filter 3_macros,$(2)),flow/macros_$(1).tcl) $(if $(filter 4_power,$(2)),flow/power_$(1).tcl)

define level_rules
.PHONY: synth-$(1) floorplan-$(1) place-$(1) route-$(1) equiv-$(1)
synth-$(1): $(BUILD)/$(1)/synth/$(1).v
floorplan-$(1): $(BUILD)/$(1)/4_power.odb
place-$(1): $(BUILD)/$(1)/8_detail_place.odb
route-$(1): $(BUILD)/$(1)/13_finish.odb

$(call stamp,$(1),synth): FORCE
	@$(PYTHON) flow/stamp.py $$@ tools/synth.tcl flow/platform.tcl flow/config/$(1).tcl@Synthesis \
		constraints/$(1).func.sdc $$(wildcard $$(addprefix $(RTL)/,$$(addsuffix /*.sv,$$(rtl_folders_$(1)))))

$(BUILD)/$(1)/synth/$(1).v: $(call stamp,$(1),synth)
	@mkdir -p $$(@D)
	$(PYTHON) flow/rtl_files.py $(RTL) $$(rtl_folders_$(1)) > $$(@D)/sources.f
	$$(call synthesize,$(1),$$(@D)/sources.f,$$(@D))
	@grep -m1 cells $$(@D)/results.rpt

equiv-$(1): $(BUILD)/$(1)/13_finish.odb
	rm -rf $(BUILD)/$(1)/equiv
	@mkdir -p $(BUILD)/$(1)/equiv/in
	$(PYTHON) flow/rtl_files.py $(RTL) $$(rtl_folders_$(1)) > $(BUILD)/$(1)/equiv/sources.f
	$(PYTHON) scripts/remove_output_ports.py --top $(1) $(BUILD)/$(1)/13_finish.v $(BUILD)/$(1)/equiv/in/net.v \
		$(EQUIV_SCAN_OUTPUTS)
	@$$(call prove_equivalence,$(1),$(BUILD)/$(1)/equiv/sources.f,$$(realpath $(BUILD))/$(1)/equiv)
endef

# Equivalence of the finished netlist with the RTL in functional mode: both
# clocks run, the scan controls are held low, and the scan outputs, which the
# RTL ties off, are left out on both sides.
EQUIV_CLOCKS := core_clk ring_clk
EQUIV_HELD_LOW := scan_en test_mode
EQUIV_SCAN_OUTPUTS := scan_out

define step_rules
$(call stamp,$(1),$(2)): FORCE
	@$(PYTHON) flow/stamp.py $$@ $(call step_inputs,$(1),$(2))

$(BUILD)/$(1)/$(2).odb: $(call stamp,$(1),$(2)) $(call previous_output,$(1),$(2))
	@mkdir -p $(BUILD)/$(1)/logs
	$$(call layout,$(1),$(script_$(2)),$(BUILD)/$(1)/logs/$(2).log)
endef

# What each step starts from; the top also needs the slice's abstract.
previous_1_floorplan = $(BUILD)/$(1)/synth/$(1).v $(if $(filter weq_top,$(1)),$(BUILD)/weq_slice/abstract/done)
previous_2_pins = $(BUILD)/$(1)/1_floorplan.odb
previous_3_macros = $(BUILD)/$(1)/2_pins.odb
previous_4_power = $(BUILD)/$(1)/3_macros.odb
previous_5_scan_swap = $(BUILD)/$(1)/4_power.odb
previous_6_global_place = $(BUILD)/$(1)/5_scan_swap.odb
previous_7_scan_stitch = $(BUILD)/$(1)/6_global_place.odb
previous_8_detail_place = $(BUILD)/$(1)/7_scan_stitch.odb
previous_9_clock_tree = $(BUILD)/$(1)/8_detail_place.odb
previous_10_global_route = $(BUILD)/$(1)/9_clock_tree.odb
previous_11_detail_route = $(BUILD)/$(1)/10_global_route.odb
previous_12_eco = $(BUILD)/$(1)/11_detail_route.odb
previous_13_finish = $(BUILD)/$(1)/12_eco.odb
previous_output = $(call previous_$(2),$(1))

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach step,$(LAYOUT_STEPS),$(eval $(call step_rules,$(level),$(step)))))

# Slice abstract for the top: LEF of the routed slice and one timing view per
# corner, each written in a session of its own
$(call stamp,weq_slice,abstract): FORCE
	@$(PYTHON) flow/stamp.py $@ $(COMMON) $(LAYOUT_HOOKS_FILE) flow/config/weq_slice.tcl constraints/weq_slice.func.sdc flow/abstract_routed.tcl

$(BUILD)/weq_slice/abstract/done: $(BUILD)/weq_slice/13_finish.odb $(call stamp,weq_slice,abstract)
	@mkdir -p $(@D) $(BUILD)/weq_slice/logs
	$(foreach corner,$(ABSTRACT_CORNERS),CORNER=$(corner) $(call layout,weq_slice,flow/abstract_routed.tcl,$(BUILD)/weq_slice/logs/abstract_$(corner).log) && ) true
	touch $@

# Pictures of the placed levels for runs/, drawn by OpenROAD's viewer
OPENROAD ?= openroad
# Pictures of both levels, placed and routed, drawn by OpenROAD
OPENROAD ?= openroad
images: route
	for level in $(LEVELS); do \
		for stage in 8_detail_place:placed 13_finish:routed; do \
			LEVEL=$$level BUILD_ROOT=$(BUILD) STAGE=$${stage%%:*} WIDTH=900 IMAGE=runs/$${level}_$${stage##*:}.png \
			QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/image.tcl \
			> $(BUILD)/$$level/logs/image_$${stage##*:}.log 2>&1 || exit 1; \
		done; \
	done

# Models of the kit cells that the RTL instantiates (the clock gates), for the
# simulator, made from the kit's own models on every run
CHECKS ?= $(BUILD)/checks
KIT_MODELS := $(CHECKS)/kit_models.v
.PHONY: kit-models
kit-models:
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/kit_models.py $(RTL) $(KIT_MODELS)

# Four-state simulation of the top's RTL from power-up, which fails on any
# unknown control output once the resets have ended
xcheck: kit-models
	@mkdir -p $(CHECKS)/xcheck
	$(PYTHON) flow/rtl_files.py $(RTL) $(rtl_folders_weq_top) > $(CHECKS)/xcheck/sources.f
	ls $(RTL)/macros/*.sv >> $(CHECKS)/xcheck/sources.f
	echo $(KIT_MODELS) >> $(CHECKS)/xcheck/sources.f
	printf '%s\n' tb/weq_tb_pkg.sv tb/weq_xcheck_tb.sv >> $(CHECKS)/xcheck/sources.f
	$(call simulate,$(CHECKS)/xcheck/sources.f,weq_xcheck_tb,$(CHECKS)/xcheck/xcheck.log)
	@grep '^xcheck:' $(CHECKS)/xcheck/xcheck.log
	@grep -q '^xcheck: PASS' $(CHECKS)/xcheck/xcheck.log

# The sign-off bench's runs on the top's RTL, with the core-side access check
# bound into the ring stops and register targets. The binds reach inside the
# design, which the sign-off bench must not do, so they run here alone.
BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]))')
CORE_PERIOD_NS := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
access-check: kit-models
	@mkdir -p $(CHECKS)/access
	$(PYTHON) flow/rtl_files.py $(RTL) $(rtl_folders_weq_top) > $(CHECKS)/access/sources.f
	ls $(RTL)/macros/*.sv >> $(CHECKS)/access/sources.f
	echo $(KIT_MODELS) >> $(CHECKS)/access/sources.f
	printf '%s\n' tb/weq_access_check.sv $(BENCH_FILES) >> $(CHECKS)/access/sources.f
	@status=0; \
	for run in $(BENCH_RUNS); do \
		name=$${run#+test=}; \
		{ cat $(CHECKS)/access/sources.f; echo "$$run +period_ns=$(CORE_PERIOD_NS)"; } > $(CHECKS)/access/$$name.f; \
		if ($(call simulate,$(CHECKS)/access/$$name.f,weq_tb,$(CHECKS)/access/$$name.log)) > /dev/null \
			&& ! grep -q 'BENCH FAIL' $(CHECKS)/access/$$name.log && tail -1 $(CHECKS)/access/$$name.log | grep -q '^BENCH PASS'; then \
			echo "access-check: $$name PASS"; \
		else \
			echo "access-check: $$name FAIL, see $(CHECKS)/access/$$name.log"; \
			grep -m3 'ERROR\|BENCH FAIL' $(CHECKS)/access/$$name.log; \
			status=1; \
		fi; \
	done; \
	exit $$status

# Scan shift through every chain of the placed levels, on netlists written
# from their databases
.PHONY: scan-shift-weq_slice scan-shift-weq_top
scan-shift: scan-shift-weq_slice scan-shift-weq_top

$(CHECKS)/scan_shift/%.v: $(BUILD)/%/8_detail_place.odb
	@mkdir -p $(@D)
	NETLIST=$@ STAGE=8_detail_place $(call layout,$*,scripts/write_netlist.tcl,$(CHECKS)/scan_shift/$*_netlist.log)

scan-shift-weq_slice: $(CHECKS)/scan_shift/weq_slice.v
	$(PYTHON) scripts/scan_shift.py weq_slice $< --out $(CHECKS)/scan_shift/weq_slice --simulator '$(SCAN_SIMULATOR)'

scan-shift-weq_top: $(CHECKS)/scan_shift/weq_top.v $(CHECKS)/scan_shift/weq_slice.v
	$(PYTHON) scripts/scan_shift.py weq_top $< --block $(word 2,$^) --out $(CHECKS)/scan_shift/weq_top \
		--simulator '$(SCAN_SIMULATOR)'

# Negative run: a copy of the slice's netlist with the test enable of one clock
# gate tied low must fail, with that gate reported as not opened by test_mode
.PHONY: scan-shift-negative
NEGATIVE := $(CHECKS)/scan_shift/negative
scan-shift-negative: $(CHECKS)/scan_shift/weq_slice.v
	@mkdir -p $(NEGATIVE)
	$(PYTHON) scripts/tie_test_enable.py $< $(NEGATIVE)/weq_slice.v
	@if $(PYTHON) scripts/scan_shift.py weq_slice $(NEGATIVE)/weq_slice.v --out $(NEGATIVE) \
		--simulator '$(SCAN_SIMULATOR)' > $(NEGATIVE)/scan_shift.log 2>&1; then \
		cat $(NEGATIVE)/scan_shift.log; \
		echo "scan-shift-negative: FAIL, the netlist with a gate's test enable tied low passed"; exit 1; \
	fi
	@grep -E 'not opened by test_mode|FAIL|did not pass' $(NEGATIVE)/scan_shift.log
	@grep -q 'not opened by test_mode' $(NEGATIVE)/scan_shift.log || \
		{ echo "scan-shift-negative: FAIL, the run failed without reporting the gate"; exit 1; }
	@echo "scan-shift-negative: PASS, the bad netlist fails"

# Hand-off views of each finished level: GDS, LEF, Liberty per corner,
# netlist, SPEF and the constraints of each mode, in a folder per revision
# and level
HANDOFF ?= $(BUILD)/handoff/base
MODES := func shift
.PHONY: $(addprefix handoff-,$(LEVELS))
handoff-weq_slice: $(BUILD)/weq_slice/abstract/done
handoff-weq_top: $(BUILD)/weq_top/abstract/done

$(BUILD)/weq_top/abstract/done: $(BUILD)/weq_top/13_finish.odb flow/abstract_routed.tcl $(LAYOUT_HOOKS_FILE)
	@mkdir -p $(@D)
	$(foreach corner,$(ABSTRACT_CORNERS),CORNER=$(corner) $(call layout,weq_top,flow/abstract_routed.tcl,$(BUILD)/weq_top/logs/abstract_$(corner).log) && ) true
	touch $@

$(addprefix handoff-,$(LEVELS)): handoff-%:
	@mkdir -p $(HANDOFF)/$*
	$(foreach mode,$(MODES),MODE=$(mode) HANDOFF_DIR=$(HANDOFF)/$* $(call layout,$*,flow/handoff.tcl,$(BUILD)/$*/logs/handoff_$(mode).log) && ) true
	cp $(BUILD)/$*/13_finish.gds $(HANDOFF)/$*/$*.gds
	cp $(BUILD)/$*/13_finish.v $(HANDOFF)/$*/$*.v
	cp $(BUILD)/$*/13_finish.spef $(HANDOFF)/$*/$*.spef
	cp $(BUILD)/$*/abstract/$*.lef $(BUILD)/$*/abstract/$*_*.lib $(HANDOFF)/$*/
	@ls $(HANDOFF)/$*

# Flat timing of the finished top with its slices, at each corner
flat-timing: $(BUILD)/weq_slice/13_finish.odb $(BUILD)/weq_top/13_finish.odb
	@mkdir -p $(CHECKS)/flat
	status=0; \
	$(foreach corner,SS FF,(CORNER=$(corner) $(call layout,weq_top,scripts/flat_timing.tcl,$(CHECKS)/flat/flat_$(corner).log)) || status=1; ) \
	grep -h '^flat' $(CHECKS)/flat/flat_SS.log $(CHECKS)/flat/flat_FF.log; \
	exit $$status

# Whole sign-off of every level from a clean checkout, with the project's own
# checks: the slice first, then the top with the slice as a hardened block.
# The command records its figures in runs/signoff.csv. It refuses to record
# in a run with the release bars, which compare every figure with that
# record, so a release is signed by a second run (SIGNOFF_FLAGS=--release)
# once the record is committed. Every check runs even when an earlier one
# fails, and any failure fails make. The sign-off command's cores are pinned,
# like the flow's threads, so that a run repeats. Each level's report and its
# console output join the level's hand-off views.
SIGNOFF_CORES ?= 12
SIGNOFF_FLAGS ?= --record
signoff: route base-handoff
	status=0; \
	for target in equiv xcheck access-check scan-shift scan-shift-negative flat-timing; do $(MAKE) $$target || status=1; done; \
	for level in $(LEVELS); do $(PYTHON) scripts/check_floorplan.py $$level || status=1; done; \
	for level in $(LEVELS); do \
		signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) > $(HANDOFF)/$$level/signoff.txt 2>&1 \
			|| status=1; \
		cat $(HANDOFF)/$$level/signoff.txt; cp $(BUILD)/signoff/$$level/report.json $(HANDOFF)/$$level/ || status=1; \
	done; \
	$(PYTHON) scripts/ir_sum.py || status=1; \
	exit $$status

# ECO revision: a late change made by a script on each level's routed
# database, with the mode constraints that eco/make_sdc.py writes from the
# base's. Its levels are built under build/eco, so that the top reads the
# ECO slice's abstract and GDS.
ECO_BUILD ?= $(BUILD)/eco
ECO_SDCS := $(foreach level,$(LEVELS),$(foreach mode,$(MODES),eco/constraints/$(level).$(mode).sdc))

.PHONY: eco eco-sdc eco-equiv eco-check eco-flat-timing
eco: $(addprefix eco-,$(LEVELS))
eco-sdc: $(ECO_SDCS)
eco-equiv: $(addprefix eco-equiv-,$(LEVELS))

# Made again on every run, because a fresh checkout gives every file the
# same date; the committed copy then shows any change in git status.
eco/constraints/%.sdc: constraints/%.sdc eco/make_sdc.py FORCE
	$(PYTHON) eco/make_sdc.py $< $@

define eco_rules
.PHONY: eco-$(1) eco-equiv-$(1)
eco-$(1): $(ECO_BUILD)/$(1)/abstract/done

$(ECO_BUILD)/$(1)/stamps/eco: FORCE $(ECO_SDCS)
	@$(PYTHON) flow/stamp.py $$@ $(COMMON) flow/corners.tcl flow/gds.py $(LAYOUT_HOOKS_FILE) flow/config/$(1).tcl \
		eco/eco.tcl eco/$(1).tcl eco/constraints/$(1).func.sdc

$(ECO_BUILD)/$(1)/13_finish.odb: $(ECO_BUILD)/$(1)/stamps/eco $(BUILD)/$(1)/13_finish.odb \
		$(if $(filter weq_top,$(1)),$(ECO_BUILD)/weq_slice/abstract/done)
	@mkdir -p $(ECO_BUILD)/$(1)/logs
	$$(call eco_layout,$(1),eco/$(1).tcl,$(ECO_BUILD)/$(1)/logs/eco.log,$(ECO_BUILD))
	@grep '^eco:' $(ECO_BUILD)/$(1)/logs/eco.log

$(ECO_BUILD)/$(1)/abstract/done: $(ECO_BUILD)/$(1)/13_finish.odb eco/abstract.tcl
	@mkdir -p $$(@D)
	$(foreach corner,$(ABSTRACT_CORNERS),CORNER=$(corner) \
		$(call eco_layout,$(1),eco/abstract.tcl,$(ECO_BUILD)/$(1)/logs/abstract_$(corner).log,$(ECO_BUILD)) && ) true
	touch $$@

# The ECO netlist against the base's, register by register with the scan
# paths, and against the RTL as the base is proved
eco-equiv-$(1): $(ECO_BUILD)/$(1)/13_finish.odb
	rm -rf $(ECO_BUILD)/$(1)/equiv_base $(ECO_BUILD)/$(1)/equiv
	@mkdir -p $(ECO_BUILD)/$(1)/equiv_base/in $(ECO_BUILD)/$(1)/equiv/in
	cp $(BUILD)/$(1)/13_finish.v $(ECO_BUILD)/$(1)/equiv_base/in/base.v
	cp $(ECO_BUILD)/$(1)/13_finish.v $(ECO_BUILD)/$(1)/equiv_base/in/eco.v
	@$$(call prove_eco_equivalence,$(1),$$(realpath $(ECO_BUILD))/$(1)/equiv_base,$(ECO_BUILD))
	$(PYTHON) flow/rtl_files.py $(RTL) $$(rtl_folders_$(1)) > $(ECO_BUILD)/$(1)/equiv/sources.f
	$(PYTHON) scripts/remove_output_ports.py --top $(1) $(ECO_BUILD)/$(1)/13_finish.v $(ECO_BUILD)/$(1)/equiv/in/net.v \
		$(EQUIV_SCAN_OUTPUTS)
	@$$(call prove_equivalence,$(1),$(ECO_BUILD)/$(1)/equiv/sources.f,$$(realpath $(ECO_BUILD))/$(1)/equiv)
endef

$(foreach level,$(LEVELS),$(eval $(call eco_rules,$(level))))

# Hand-off views of each ECO level, as for the base
ECO_HANDOFF ?= $(BUILD)/handoff/eco
.PHONY: eco-handoff $(addprefix eco-handoff-,$(LEVELS))
eco-handoff: $(addprefix eco-handoff-,$(LEVELS))

$(addprefix eco-handoff-,$(LEVELS)): eco-handoff-%: $(ECO_BUILD)/%/abstract/done
	@mkdir -p $(ECO_HANDOFF)/$*
	$(foreach mode,$(MODES),MODE=$(mode) HANDOFF_DIR=$(ECO_HANDOFF)/$* \
		$(call eco_layout,$*,eco/handoff.tcl,$(ECO_BUILD)/$*/logs/handoff_$(mode).log,$(ECO_BUILD)) && ) true
	cp $(ECO_BUILD)/$*/13_finish.gds $(ECO_HANDOFF)/$*/$*.gds
	cp $(ECO_BUILD)/$*/13_finish.v $(ECO_HANDOFF)/$*/$*.v
	cp $(ECO_BUILD)/$*/13_finish.spef $(ECO_HANDOFF)/$*/$*.spef
	cp $(ECO_BUILD)/$*/abstract/$*.lef $(ECO_BUILD)/$*/abstract/$*_*.lib $(ECO_HANDOFF)/$*/
	@ls $(ECO_HANDOFF)/$*

# Flat timing of the ECO revision on its own constraints
eco-flat-timing: eco
	@mkdir -p $(CHECKS)/eco_flat
	status=0; \
	$(foreach corner,SS FF,(CORNER=$(corner) SDC_DIR=eco/constraints \
		$(call eco_layout,weq_top,scripts/flat_timing.tcl,$(CHECKS)/eco_flat/flat_$(corner).log,$(ECO_BUILD))) || status=1; ) \
	grep -h '^flat' $(CHECKS)/eco_flat/flat_SS.log $(CHECKS)/eco_flat/flat_FF.log; \
	exit $$status

# Rules of the ECO that its sign-off configurations can't state
eco-check: eco
	$(PYTHON) scripts/check_eco.py --base-root $(BUILD) --eco-root $(ECO_BUILD)

# Checks of every landing
ci:
	THREADS=$(THREADS) scripts/ci.sh

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

# Team tool commands

THREADS ?= 8

GATESYN ?= gatesyn
LAYPNR ?= laypnr

# synthesis: $(call synthesize,LEVEL,SOURCES,OUTDIR)
synthesize = $(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(THREADS) > $(3)/synth.log 2>&1 \
	|| { tail -20 $(3)/synth.log; exit 1; }

# layout step: $(call layout,LEVEL,SCRIPT,LOG)
# The routed steps and the abstract source LAYOUT_HOOKS_FILE, which holds the
# tool's own settings, so it is one of their inputs.
LAYOUT_HOOKS_FILE := tools/layout_hooks.tcl
layout = LEVEL=$(1) BUILD_ROOT=$(BUILD) LAYOUT_HOOKS=$(LAYOUT_HOOKS_FILE) $(LAYPNR) -threads $(THREADS) -no_init -no_splash -exit \
	-log $(3) $(2) > /dev/null 2>&1 || { tail -30 $(3); exit 1; }

# RTL simulation in four states: $(call simulate,SOURCES,TOP,LOG)
POPPY ?= poppy
SEED ?= 1
simulate = $(POPPY) sim -f $(1) --top $(2) --seed $(SEED) --threads $(THREADS) > $(3) 2>&1 \
	|| { tail -30 $(3); echo "FAIL: the simulator reported errors, see $(3)"; exit 1; }

# Gate-level simulation for scripts/scan_shift.py, which fills in the braces.
# The cell models' specify blocks are left out, so the netlist runs with zero delay.
SCAN_SIMULATOR = $(POPPY) sim -f {sources} --top {top} --seed $(SEED) --threads $(THREADS) -nospecify

TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) --version; $(POPPY) --version; $(EQCHECK) --version

# Equivalence of a level's netlist with its RTL: $(call prove_equivalence,LEVEL,SOURCES,DIR)
# DIR is a real path that holds the netlist as in/net.v, and the hints and the
# reference are written beside it, because the checker refuses paths through
# links and inputs in its working folder. Only exit 0 is a proof: 1 is a
# difference, and 2 means the search ended without an answer.
EQCHECK ?= eqcheck
EQUIV_WALL_S ?= 900
prove_equivalence = mkdir -p $(3)/in/synth; \
	$(GATESYN) tools/equivalence_hints.tcl $(1) $(2) $(3)/in/synth $(THREADS) > $(3)/hints.log 2>&1 \
	|| { tail -20 $(3)/hints.log; echo "FAIL: no hints for $(1), see $(3)/hints.log"; exit 1; }; \
	$(GATESYN) tools/equivalence.tcl $(1) $(2) $(3) $(THREADS) $(EQUIV_WALL_S) \
	'$(EQUIV_CLOCKS)' '$(EQUIV_HELD_LOW)' '$(EQUIV_SCAN_OUTPUTS)' > $(3)/reference.log 2>&1 \
	|| { tail -20 $(3)/reference.log; echo "FAIL: no reference for $(1), see $(3)/reference.log"; exit 1; }; \
	cd $(3) || exit 1; \
	$(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ]; then tail -20 run.log; fi; \
	case $$status in \
	0) grep -h 'Verdict' run.log; echo "PASS: $(1) netlist equivalent to its RTL";; \
	1) echo "FAIL: $(1) netlist differs from its RTL, see $(3)/report.json and $(3)/difference.vcd";; \
	2) echo "FAIL: no answer for $(1) within $(EQUIV_WALL_S) s, which is no proof";; \
	*) echo "FAIL: the checker stopped with exit $$status on $(1), see $(3)/run.log";; \
	esac; \
	exit $$status

# Layout step of the ECO revision, which reads the base revision's levels
# under BASE_ROOT and writes its own under BUILD_ROOT:
# $(call eco_layout,LEVEL,SCRIPT,LOG,ECO_ROOT)
eco_layout = LEVEL=$(1) BUILD_ROOT=$(4) BASE_ROOT=$(BUILD) LAYOUT_HOOKS=$(LAYOUT_HOOKS_FILE) \
	$(LAYPNR) -threads $(THREADS) -no_init -no_splash -exit -log $(3) $(2) > /dev/null 2>&1 || { tail -30 $(3); exit 1; }

# Equivalence of an ECO netlist with its base netlist, register by register:
# $(call prove_eco_equivalence,LEVEL,DIR,ECO_ROOT)
# DIR is a real path that holds both netlists as in/base.v and in/eco.v.
prove_eco_equivalence = BUILD_ROOT=$(3) tclsh tools/eco_equivalence.tcl $(1) $(2) $(THREADS) $(EQUIV_WALL_S) \
	'$(EQUIV_CLOCKS)' > $(2)/job.log 2>&1 || { cat $(2)/job.log; echo "FAIL: no job for $(1)"; exit 1; }; \
	cd $(2) || exit 1; \
	$(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ]; then tail -20 run.log; fi; \
	case $$status in \
	0) grep -h -A1 'EQUIVALENT' run.log; echo "PASS: $(1) ECO netlist equivalent to its base netlist";; \
	1) echo "FAIL: $(1) ECO netlist differs from its base netlist, see $(2)/report.json and $(2)/difference.vcd";; \
	2) echo "FAIL: no answer for the $(1) ECO netlist within $(EQUIV_WALL_S) s, which is no proof";; \
	*) echo "FAIL: the checker stopped with exit $$status on the $(1) ECO netlist, see $(2)/run.log";; \
	esac; \
	exit $$status

# Tool commands for the top-level Makefile: gatesyn (synthesis), eqcheck
# (equivalence), poppy (simulation) and laypnr (place and route)

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
POPPY ?= poppy
LAYPNR ?= laypnr

# Versions, hashed into each stage's stamp so that a new tool redoes the stage
TOOL_VERSIONS := $(shell $(GATESYN) --version 2>&1 | head -1; $(EQCHECK) --version 2>&1 | head -1)

# Every name above, for checks that no generated view names a tool
TOOL_NAMES := $(GATESYN) $(EQCHECK) $(POPPY) $(LAYPNR)

# The layout flow's commands
PNR = $(LAYPNR)
PNR_HOOKS = tools/hooks

# Messages that laypnr prints while reading an SDC and that the flow sets
# aside. STA-3793 warns that pins tied by case analysis (the top's slice scan
# inputs, gated with scan_en) may switch together inside a timing model; the
# gated scan inputs are meant to be constant in functional mode.
PNR_SDC_ACCEPTED = STA-3793

# Separators for the lists in job files
empty :=
space := $(empty) $(empty)
comma := ,

# Simulation: file list, top, seed
simulate = $(POPPY) sim -f $1 --top $2 --seed $3

# Synthesis: top, output folder, sources, SDC, black boxes, parameters
define synthesize
rm -rf $2/stages $2/run.json
mkdir -p $2
@echo "gatesyn: $1 into $2, log in $2/synth.log"
@SYNTH_TOP='$1' SYNTH_OUT='$2' SYNTH_FILES='$3' SYNTH_SDC='$4' \
SYNTH_BLACKBOX='$5' SYNTH_PARAMETERS='$6' \
SYNTH_LIBS='$(SLOW_LIBS)' SYNTH_LEFS='$(KIT_LEFS)' SYNTH_THREADS='$(THREADS)' \
taskset -c $(CPUS) $(GATESYN) --run-record $2/run.json tools/synth.tcl > $2/synth.log 2>&1 \
    || { tail -30 $2/synth.log; exit 1; }
@grep -h 'FLOW-040\|PROOF-001\|SDC-00' $2/synth.log || true
endef

# Equivalence of a synthesized netlist with its RTL: top, synthesis folder,
# sources, black boxes. eqcheck refuses paths through links and inputs in its
# working folder, so it runs in the real folder with copies one level below.
define prove_equivalent
rm -rf $2/eqcheck
mkdir -p $2/eqcheck/in
@echo "gatesyn ref: $1, then eqcheck in $2/eqcheck"
@$(GATESYN) ref --top $1 $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --blackbox ,$4) \
    -o $2/eqcheck/in/ref.v --findings $2/eqcheck/in/ref.findings $3 > $2/eqcheck/ref.log 2>&1 \
    || { tail -30 $2/eqcheck/ref.log; exit 1; }
cp $2/$1.v $2/eqcheck/in/
cp -r $2/stages $2/eqcheck/in/
@sed -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(foreach library,$(SLOW_LIBS),'$(library)'))|" -e 's|@THREADS@|$(THREADS)|' \
    tools/equiv_$1.yaml > $2/eqcheck/job.yaml
@cd $$(realpath $2/eqcheck) && taskset -c $(CPUS) $(EQCHECK) --config job.yaml > run.log 2>&1; \
    status=$$?; grep -h 'Verdict' run.log; exit $$status
endef

# Equivalence of a placed netlist with its RTL in functional mode: top, work
# folder, sources, netlist, synthesis folder (for its stage hints), scan
# outputs. The scan outputs are taken off the reference and off a copy of the
# netlist, and scan_en is held at 0 by the job.
define prove_layout_equivalent
rm -rf $2
mkdir -p $2/in
@echo "gatesyn ref: $1, then eqcheck of $4 in $2"
@$(GATESYN) ref --top $1 $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --remove-port ,$6) \
    -o $2/in/ref.v --findings $2/in/ref.findings $3 > $2/ref.log 2>&1 \
    || { tail -30 $2/ref.log; exit 1; }
python3 scripts/drop_ports.py $4 $2/in/$1.v $6
cp -r $5/stages $2/in/
@sed -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(foreach library,$(SLOW_LIBS),'$(library)'))|" -e 's|@THREADS@|$(THREADS)|' \
    tools/equiv_$1.yaml > $2/job.yaml
@cd $$(realpath $2) && taskset -c $(CPUS) $(EQCHECK) --config job.yaml > run.log 2>&1; \
    status=$$?; grep -h 'Verdict' run.log; exit $$status
endef

# synthesis, layout, simulation and equivalence commands

SYNTH := gatesyn
ROUTER := laypnr -exit -no_init -no_splash -threads $(FLOW_THREADS)
# the router's own settings, sourced by each layout stage
ROUTER_SETTINGS := tools/router_settings.tcl
SIMULATOR := poppy sim
EQUIV := eqcheck

# $(call synthesize,LEVEL,FOLDER,SOURCES): writes FOLDER/synth.v and its stages
synthesize = FRT_LIBERTY="$(SS_LIBERTY)" FRT_LEF="$(KIT_LEF)" FRT_THREADS=$(FLOW_THREADS) \
  FRT_CLK_PERIOD=$(SYNTH_PERIOD_PS) \
  $(SYNTH) tools/synth.tcl $(1) $(2) $(3)

# $(call equiv_reference,TOP,FILE,SOURCES[,BOXES]): the RTL as the reference, without the
# scan outputs, with the modules BOXES as black boxes
equiv_reference = $(SYNTH) ref --top $(1) $(foreach lib,$(SS_LIBERTY),--lib $(lib)) \
  $(foreach box,$(4),--blackbox $(box)) --remove-port scan_out --threads $(THREADS) -o $(2) $(3)

comma := ,
empty :=
space := $(empty) $(empty)

# $(call equiv_job,TOP[,CLOCKS]): the job for a folder that holds in/ref.v, in/netlist.v and
# in/stages; with several clocks the control rule is off, so crossings stay unchecked here
define equiv_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$(1)'
verilog_design2_top: '$(1)'
liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SS_LIBERTY)))]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(if $(2),$(2),clk)]
$(if $(2),control_rule: off)
constants: {scan_en: 0}
hints: ['in/stages']
threads: $(THREADS)
budget_wall_s: $(EQUIV_BUDGET_S)
report_json: report.json
log_file: equiv.log
endef

# $(call equivalence,FOLDER): runs the job in FOLDER, which must not be reached through a link
equivalence = (cd "$$(realpath $(1))" && $(EQUIV) --config job.yaml > run.log 2>&1)

# $(call synth_summary,LOG): the size, slack and self-check lines of a synthesis log
synth_summary = grep -E 'FLOW-040|PROOF-001' $(1)

# a testbench run, to be followed by the file list (-f), the tops (--top) and plusargs
BENCH_SIMULATOR = $(SIMULATOR) --threads $(THREADS)

# $(call simulate,FILE_LIST,TOP,PLUSARGS): one testbench run
simulate = $(BENCH_SIMULATOR) -f $(1) --top $(2) $(3)

# a netlist run with the kit's cell models, to be followed by -f FILE_LIST --top TOP
GATE_SIMULATOR = $(SIMULATOR) --threads $(THREADS) -nospecify

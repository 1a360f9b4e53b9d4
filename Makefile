THREADS ?= 4
# Synthesis and the router repeat their results exactly only at one thread
# count, so the flow always runs with eight, whatever THREADS says.
FLOW_THREADS := 8
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

# kit views
KIT := $(FLOW_HOME)/platforms/asap7
VT_TAGS := RVT LVT SLVT
SS_LIBERTY := $(foreach vt,$(VT_TAGS), \
  $(KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(KIT)/lib/NLDM/fakeregfile_128x64.lib
KIT_LEF := $(KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT)/lef/fakeregfile_128x64.lef

# design
RTL := rtl/frt_pkg.sv $(filter-out rtl/frt_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS := $(wildcard constraints/*.sdc)

# Synthesis aims at the 900 MHz revision, because its ECO may add no register.
SYNTH_PERIOD_PS := 1111
EQUIV_BUDGET_S := 900

SLICE := build/frt_slice
TOP := build/frt_top
LAYOUT = FRT_BUILD=$(1) FRT_THREADS=$(FLOW_THREADS) FRT_ROUTER_SETTINGS=$(ROUTER_SETTINGS) $(ROUTER) $(2) > $(1)/$(basename $(notdir $(2))).log 2>&1 \
  || { tail -30 $(1)/$(basename $(notdir $(2))).log; exit 1; }

.PHONY: check-docs equiv-base-slice eco eco-950 equiv-950-slice equiv-950-top equiv-eco-slice equiv-eco-top views-top handoff gates-slice all sim synth-slice synth-top floorplan-slice place-slice cts-slice route-slice finish-slice views-slice \
  floorplan-top place-top cts-top route-top finish-top equiv-slice bench-slice bench-top early-slice early-top check-floorplan cell-counts ci signoff clean

all: place-slice synth-top

# synthesis

$(SLICE)/synth.v $(TOP)/synth.v: build/%/synth.v: $(RTL) constraints/%.func.sdc tools/synth.tcl tools/tools.mk
	rm -rf build/$*/stages
	mkdir -p build/$*/reports
	$(call synthesize,$*,build/$*,$(RTL)) > build/$*/synth.log 2>&1 || { tail -30 build/$*/synth.log; exit 1; }
	$(call synth_summary,build/$*/synth.log)

synth-slice: $(SLICE)/synth.v
synth-top: $(TOP)/synth.v

# Cells and Vt share by level, from the synthesized netlists
cell-counts: $(SLICE)/synth.v $(TOP)/synth.v
	@for level in frt_slice frt_top; do \
	  netlist=build/$$level/synth.v; \
	  total=$$(grep -cE '^\s+\w+_ASAP7_75t_(R|L|SL)\s' $$netlist); \
	  slvt=$$(grep -cE '^\s+\w+_ASAP7_75t_SL\s' $$netlist); \
	  lvt=$$(grep -cE '^\s+\w+_ASAP7_75t_L\s' $$netlist); \
	  flops=$$(grep -cE '^\s+DFF\w+_ASAP7_75t_(R|L|SL)\s' $$netlist); \
	  macros=$$(grep -cE '^\s+(fakeregfile_128x64|frt_slice)\s' $$netlist); \
	  awk -v level=$$level -v total=$$total -v flops=$$flops -v macros=$$macros -v lvt=$$lvt -v slvt=$$slvt 'BEGIN { \
	    printf "%-10s %6d cells, %5d flops, %3d macros, LVT %4.1f%%, SLVT %4.1f%%\n", \
	      level, total, flops, macros, 100 * lvt / total, 100 * slvt / total }'; \
	done

# layout
# Each stage restarts from the database of the one before.

$(SLICE)/floorplan.odb: $(SLICE)/synth.v flow/common.tcl flow/slice/settings.tcl flow/slice/floorplan.tcl $(CONSTRAINTS) \
  $(ROUTER_SETTINGS) runs/pins/frt_slice.pins
	$(call LAYOUT,$(SLICE),flow/slice/floorplan.tcl)

$(SLICE)/place.odb: $(SLICE)/floorplan.odb flow/slice/place.tcl
	$(call LAYOUT,$(SLICE),flow/slice/place.tcl)

$(SLICE)/cts.odb: $(SLICE)/place.odb flow/slice/cts.tcl
	$(call LAYOUT,$(SLICE),flow/slice/cts.tcl)

$(SLICE)/route.odb: $(SLICE)/cts.odb flow/slice/route.tcl
	$(call LAYOUT,$(SLICE),flow/slice/route.tcl)

$(SLICE)/finish.odb: $(SLICE)/route.odb flow/slice/finish.tcl
	$(call LAYOUT,$(SLICE),flow/slice/finish.tcl)

$(SLICE)/views/frt_slice.lef: $(SLICE)/place.odb flow/slice/views.tcl
	$(call LAYOUT,$(SLICE),flow/slice/views.tcl)

$(TOP)/floorplan.odb: $(TOP)/synth.v $(SLICE)/views/frt_slice.lef flow/common.tcl flow/top/settings.tcl \
  flow/top/floorplan.tcl $(CONSTRAINTS) $(ROUTER_SETTINGS) runs/pins/frt_top.pins
	$(call LAYOUT,$(TOP),flow/top/floorplan.tcl)

$(TOP)/place.odb: $(TOP)/floorplan.odb flow/top/place.tcl
	$(call LAYOUT,$(TOP),flow/top/place.tcl)

$(TOP)/cts.odb: $(TOP)/place.odb flow/top/cts.tcl
	$(call LAYOUT,$(TOP),flow/top/cts.tcl)

$(TOP)/route.odb: $(TOP)/cts.odb flow/top/route.tcl
	$(call LAYOUT,$(TOP),flow/top/route.tcl)

$(TOP)/finish.odb: $(TOP)/route.odb flow/top/finish.tcl
	$(call LAYOUT,$(TOP),flow/top/finish.tcl)

$(TOP)/views/frt_top.lef: $(TOP)/finish.odb flow/top/views.tcl
	$(call LAYOUT,$(TOP),flow/top/views.tcl)

floorplan-slice: $(SLICE)/floorplan.odb
place-slice: $(SLICE)/place.odb
cts-slice: $(SLICE)/cts.odb
route-slice: $(SLICE)/route.odb
finish-slice: $(SLICE)/finish.odb
views-slice: $(SLICE)/views/frt_slice.lef
floorplan-top: $(TOP)/floorplan.odb
place-top: $(TOP)/place.odb
cts-top: $(TOP)/cts.odb
route-top: $(TOP)/route.odb
finish-top: $(TOP)/finish.odb
views-top: $(TOP)/views/frt_top.lef

# GDS and the slice's routed views
# The views come from the routed slice, so the top is laid out against the
# slice's own clock insertion delay. The register file has no layout and
# stays an empty cell.
PYTHON_EXE ?= python3
KIT_GDS := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# $(call STREAM,DEF,GDS,EXTRA_LEFS,EXTRA_GDS)
STREAM = $(PYTHON_EXE) flow/gds.py --tech $(KIT)/KLayout/asap7.lyt --allow-empty fakeregfile_128x64 \
  $(foreach lef,$(KIT_LEF) $(3),--lef $(lef)) $(foreach gds,$(KIT_GDS) $(4),--gds $(gds)) $(1) $(2) \
  > $(2).log 2>&1 || { tail -30 $(2).log; exit 1; }

$(SLICE)/views/frt_slice.lef: $(SLICE)/finish.odb

$(SLICE)/finish.gds: $(SLICE)/finish.odb flow/gds.py
	$(call STREAM,$(SLICE)/finish.def,$@)
	ln -f $@ $(SLICE)/final.gds

$(TOP)/finish.gds: $(TOP)/finish.odb $(SLICE)/finish.gds flow/gds.py
	$(call STREAM,$(TOP)/finish.def,$@,$(SLICE)/views/frt_slice.lef,$(SLICE)/finish.gds)
	ln -f $@ $(TOP)/final.gds

finish-slice: $(SLICE)/finish.gds
finish-top: $(TOP)/finish.gds

# Revisions
# Each round times the routed base at the revision's period and writes the
# revision's database. The top's round, views and GDS take the revision's
# slice views, written from the slice's revised database.
# $(call REVISION,NAME,FOLDER,PERIOD_PS,ROUND_SCRIPTS,MAKE_TARGET): the layout,
# views and GDS of one revision, the proofs of its final netlists
# (equiv-NAME-slice, equiv-NAME-top), the count of the cells its rounds
# touched (check-NAME-touched) and the own checks on it (signoff-checks-NAME,
# which reads the sign-off of frt_top_NAME). The first of ROUND_SCRIPTS runs
# the round and the others are the files it reads.
define REVISION
$(2)/frt_slice/finish.odb: $$(SLICE)/finish.odb $$(SLICE)/finish.spef eco/base.tcl $(4)
	mkdir -p $$(@D)/reports && FRT_LEVEL=slice FRT_BASE=$$(SLICE) FRT_CLK_PERIOD=$(3) \
	  $$(call LAYOUT,$$(@D),$(firstword $(4)))

$(2)/frt_slice/views/frt_slice.lef: $(2)/frt_slice/finish.odb flow/slice/views.tcl
	FRT_CLK_PERIOD=$(3) $$(call LAYOUT,$(2)/frt_slice,flow/slice/views.tcl)

$(2)/frt_top/finish.odb: $$(TOP)/finish.odb $$(TOP)/finish.spef $(2)/frt_slice/views/frt_slice.lef eco/base.tcl $(4)
	mkdir -p $$(@D)/reports && FRT_LEVEL=top FRT_BASE=$$(TOP) FRT_SLICE_VIEWS=$(2)/frt_slice/views \
	  FRT_CLK_PERIOD=$(3) $$(call LAYOUT,$$(@D),$(firstword $(4)))

$(2)/frt_top/views/frt_top.lef: $(2)/frt_top/finish.odb flow/top/views.tcl
	FRT_SLICE_VIEWS=$(2)/frt_slice/views FRT_CLK_PERIOD=$(3) $$(call LAYOUT,$(2)/frt_top,flow/top/views.tcl)

$(2)/frt_slice/finish.gds: $(2)/frt_slice/finish.odb flow/gds.py
	$$(call STREAM,$(2)/frt_slice/finish.def,$$@)
	ln -f $$@ $(2)/frt_slice/final.gds

$(2)/frt_top/finish.gds: $(2)/frt_top/finish.odb $(2)/frt_slice/finish.gds flow/gds.py
	$$(call STREAM,$(2)/frt_top/finish.def,$$@,$(2)/frt_slice/views/frt_slice.lef,$(2)/frt_slice/finish.gds)
	ln -f $$@ $(2)/frt_top/final.gds

$(5): $(2)/frt_slice/finish.gds $(2)/frt_top/finish.gds

equiv-$(1)-slice: export EQUIV_JOB = $$(call equiv_job,frt_slice)
equiv-$(1)-slice: $(2)/frt_slice/finish.odb
	$$(call EQUIV_START,$(2)/frt_slice/equiv,$$(SLICE)/stages,frt_slice,$$(RTL))
	$$(SCAN_OUT_OFF) $(2)/frt_slice/finish.v > $(2)/frt_slice/equiv/in/netlist.v
	$$(call EQUIV_FINISH,$(2)/frt_slice/equiv)

# The top is proved with the slices as boxes, whose scan inputs, rewired by
# the chain stitching, leave both sides.
equiv-$(1)-top: export EQUIV_JOB = $$(call equiv_job,frt_top,clk$$(comma) ref_clk)
equiv-$(1)-top: $(2)/frt_top/finish.odb
	$$(call EQUIV_START,$(2)/frt_top/equiv,$$(TOP)/stages,frt_top,$$(RTL),frt_slice)
	python3 flow/slice_scan_inputs_off.py < $(2)/frt_top/equiv/in/ref.v > $(2)/frt_top/equiv/ref_unscanned.v
	mv $(2)/frt_top/equiv/ref_unscanned.v $(2)/frt_top/equiv/in/ref.v
	$$(SCAN_OUT_OFF) $(2)/frt_top/finish.v | python3 flow/slice_scan_inputs_off.py > $(2)/frt_top/equiv/in/netlist.v
	$$(call EQUIV_FINISH,$(2)/frt_top/equiv)

# the cells that the rounds touched, against the specification's 5% at each level
check-$(1)-touched:
	python3 checks/eco_touched.py frt_slice=$$(SLICE)/finish.def,$(2)/frt_slice/finish.def \
	  frt_top=$$(TOP)/finish.def,$(2)/frt_top/finish.def

signoff-checks-$(1):
	@failed=0; \
	$$(MAKE) --no-print-directory signoff-checks CHECK_SLICE=$(2)/frt_slice CHECK_TOP=$(2)/frt_top \
	  TOP_SIGNOFF=build/signoff/frt_top_$(1) FRT_CLK_PERIOD=$(3) || failed=1; \
	$$(MAKE) --no-print-directory check-$(1)-touched || failed=1; \
	exit $$$$failed

.PHONY: $(5) equiv-$(1)-slice equiv-$(1)-top check-$(1)-touched signoff-checks-$(1)
endef

# 900 MHz revision
# Both levels meet 900 MHz as routed, so its round (eco/round.tcl) changes no
# cell.
ECO_PERIOD_PS := 1111.1
ECO := build/eco
SLICE_ECO := $(ECO)/frt_slice
TOP_ECO := $(ECO)/frt_top

# 950 MHz revision
# Timing ECO rounds on the routed base resize cells and swap them to SLVT
# where the faster period is missed, then place and route the cells that grew
# and extract again. The top's round times against the revised slice's views.
SPEED_PERIOD_PS := 1052.6
ECO_950 := build/eco_950
SLICE_950 := $(ECO_950)/frt_slice
TOP_950 := $(ECO_950)/frt_top

# The 950 MHz round's search on a top base that misses its period: the
# routed top timed at DEMO_PERIOD_PS against the 950 MHz slice's views, with
# the hold floor at DEMO_HOLD_FLOOR_PS, above the base's worst hold, as it
# stood when the worst hold was on a path that no trial touches. It shows
# that trials are judged by the hold they change (eco_hold_near in
# eco/timing.tcl), in build/eco_hold_demo. Not part of a release.
DEMO_PERIOD_PS ?= 980
DEMO_HOLD_FLOOR_PS ?= 15
HOLD_DEMO := build/eco_hold_demo
.PHONY: eco-hold-demo
eco-hold-demo: $(SLICE_950)/views/frt_slice.lef $(TOP)/finish.odb
	rm -rf $(HOLD_DEMO) && mkdir -p $(HOLD_DEMO)/frt_top/reports
	FRT_LEVEL=top FRT_BASE=$(TOP) FRT_SLICE_VIEWS=$(SLICE_950)/views FRT_CLK_PERIOD=$(DEMO_PERIOD_PS) \
	  FRT_HOLD_FLOOR=$(DEMO_HOLD_FLOOR_PS) \
	  $(call LAYOUT,$(HOLD_DEMO)/frt_top,eco/speed_round.tcl)
	grep -h 'eco_search' $(HOLD_DEMO)/frt_top/speed_round.log
	cat $(HOLD_DEMO)/frt_top/reports/eco_start_summary.rpt $(HOLD_DEMO)/frt_top/reports/eco_round*.rpt

# hand-off views of both levels, the base and both revisions: GDS, abstract, timing
# views by corner, netlist, spare cells, parasitics by corner and constraints by mode
# One set of extraction rules serves every corner, so each corner's SPEF is
# the same extraction. A revision's constraints set its period first.
HANDOFF := build/handoff
HANDOFF_LEVEL = mkdir -p $(1) && \
  cp $(2)/finish.gds $(1)/$(3).gds && cp $(2)/finish.v $(1)/$(3).v && \
  python3 flow/spare_list.py $(2)/finish.def > $(1)/$(3)_spares.txt && \
  cp $(2)/views/$(3).lef $(2)/views/$(3)_*.lib $(1)/ && \
  for corner in ss tt ff; do cp $(2)/finish.spef $(1)/$(3)_$$corner.spef; done && \
  for mode in func shift; do \
    { $(if $(4),echo 'set ::frt_clk_period $(4)';) cat constraints/$(3).$$mode.sdc; } > $(1)/$(3).$$mode.sdc; \
  done

handoff: $(SLICE)/finish.gds $(SLICE)/views/frt_slice.lef $(TOP)/finish.gds $(TOP)/views/frt_top.lef \
  $(SLICE_ECO)/finish.gds $(SLICE_ECO)/views/frt_slice.lef $(TOP_ECO)/finish.gds $(TOP_ECO)/views/frt_top.lef \
  $(SLICE_950)/finish.gds $(SLICE_950)/views/frt_slice.lef $(TOP_950)/finish.gds $(TOP_950)/views/frt_top.lef
	rm -rf $(HANDOFF)
	$(call HANDOFF_LEVEL,$(HANDOFF)/870mhz/frt_slice,$(SLICE),frt_slice,)
	$(call HANDOFF_LEVEL,$(HANDOFF)/870mhz/frt_top,$(TOP),frt_top,)
	$(call HANDOFF_LEVEL,$(HANDOFF)/900mhz/frt_slice,$(SLICE_ECO),frt_slice,$(ECO_PERIOD_PS))
	$(call HANDOFF_LEVEL,$(HANDOFF)/900mhz/frt_top,$(TOP_ECO),frt_top,$(ECO_PERIOD_PS))
	$(call HANDOFF_LEVEL,$(HANDOFF)/950mhz/frt_slice,$(SLICE_950),frt_slice,$(SPEED_PERIOD_PS))
	$(call HANDOFF_LEVEL,$(HANDOFF)/950mhz/frt_top,$(TOP_950),frt_top,$(SPEED_PERIOD_PS))
	ls $(HANDOFF)/*/*


# equivalence with the RTL
# The scan outputs are wired only in the layout, so they leave both sides.
SCAN_OUT_OFF = sed -E -e '1,/\);/{s/,\s*scan_out\s*\)/)/;s/\bscan_out\s*,\s*//}' \
  -e 's/^(\s*)output (\[[0-9]+:0\] )?scan_out;/\1wire \2scan_out;/'

# $(call EQUIV_START,FOLDER,STAGES,TOP,SOURCES[,BOXES]): a fresh job folder with the
# synthesis stages and the RTL reference in FOLDER/in/ref.v
EQUIV_START = rm -rf $(1) && mkdir -p $(1)/in && cp -r $(2) $(1)/in/stages && \
  { $(call equiv_reference,$(3),$(1)/in/ref.v,$(4),$(5)) > $(1)/reference.log 2>&1 || { tail -30 $(1)/reference.log; exit 1; }; }

# $(call EQUIV_FINISH,FOLDER): the job written and proved, once in/netlist.v stands
EQUIV_FINISH = printf '%s\n' "$$EQUIV_JOB" > $(1)/job.yaml && \
  { $(call equivalence,$(1)) || { tail -30 $(1)/run.log; exit 1; }; } && tail -3 $(1)/run.log

# the slice's placed netlist
equiv-slice: export EQUIV_JOB = $(call equiv_job,frt_slice)
equiv-slice: $(SLICE)/place.odb
	$(call EQUIV_START,$(SLICE)/equiv,$(SLICE)/stages,frt_slice,$(RTL))
	$(SCAN_OUT_OFF) $(SLICE)/place.v > $(SLICE)/equiv/in/netlist.v
	$(call EQUIV_FINISH,$(SLICE)/equiv)

# the slice's final netlist
equiv-base-slice: export EQUIV_JOB = $(call equiv_job,frt_slice)
equiv-base-slice: $(SLICE)/finish.odb
	$(call EQUIV_START,$(SLICE)/equiv_final,$(SLICE)/stages,frt_slice,$(RTL))
	$(SCAN_OUT_OFF) $(SLICE)/finish.v > $(SLICE)/equiv_final/in/netlist.v
	$(call EQUIV_FINISH,$(SLICE)/equiv_final)

# One testbench run in the simulator, such as make sim TEST=hazards SEED=2
TEST ?= workload
SEED ?= 1
# The testbench ends every run with $finish, so the verdict is its last line.
sim:
	mkdir -p build/sim
	$(call simulate,tb/frt_tb.f,frt_tb,+test=$(TEST) +seed=$(SEED)) 2>&1 | tee build/sim/$(TEST)_$(SEED).log
	grep -q '^BENCH PASS' build/sim/$(TEST)_$(SEED).log

# sign-off

bench-slice:
	signoff run -j $(THREADS) signoff/frt_slice.toml --only lock,design,bench,coverage

# mutants take about seven minutes on eight cores
bench-top:
	signoff run -j $$(( $(THREADS) * 2 )) signoff/frt_top.toml --only lock,design,bench,coverage,mutants

early-slice: $(SLICE)/place.odb
	signoff run -j $(THREADS) signoff/frt_slice.toml --early $(SLICE)/place.def

early-top: $(TOP)/synth.v
	signoff run -j $(THREADS) signoff/frt_top.toml --early $(TOP)/synth.v

# unconstrained endpoints, constraints that match nothing, illegal macros, loose supplies
gates-slice: $(SLICE)/place.odb
	FRT_BUILD=$(SLICE) FRT_LEVEL=slice FRT_STAGE=place openroad -exit -no_init checks/flow_gates.tcl > $(SLICE)/reports/flow_gates.log 2>&1 \
	  || { grep -E '^(FAIL|      )' $(SLICE)/reports/flow_gates.log; exit 1; }
	grep -E '^(pass|FAIL)' $(SLICE)/reports/flow_gates.log

check-floorplan: $(SLICE)/place.odb
	FRT_BUILD=$(SLICE) FRT_STAGE=place openroad -exit -no_init checks/floorplan_check.tcl

# every document parses as reStructuredText without a warning
DOCS_PYTHON := /usr/bin/python3
DOCS := README.rst $(wildcard doc/*.rst) runs/README.rst tools/README.rst eco/release_1.2/README.rst
check-docs:
	@failed=0; \
	for doc in $(DOCS); do \
	  $(DOCS_PYTHON) -m docutils --halt=warning $$doc /dev/null || { echo "FAIL $$doc"; failed=1; }; \
	done; \
	[ $$failed = 0 ] && echo "PASS $(words $(DOCS)) documents"

ci: check-docs bench-slice bench-top place-slice gates-slice equiv-slice synth-top early-slice early-top check-floorplan cell-counts

# own checks of the final layouts, beside sign-off
# Each prints one PASS or FAIL line; signoff-checks runs them all and fails if any did.
SIGNOFF_CHECKS := check-flat-timing check-scan-shift check-reset-sim check-utilization check-slvt check-clock-trees \
  check-macro-clock-skew check-pins
.PHONY: signoff-checks $(SIGNOFF_CHECKS)

# A revision's checks name its folders, its period and the top's sign-off.
CHECK_SLICE ?= $(SLICE)
CHECK_TOP ?= $(TOP)
TOP_SIGNOFF ?= build/signoff/frt_top
PERIOD_OVERRIDE = $(if $(FRT_CLK_PERIOD),FRT_CLK_PERIOD=$(FRT_CLK_PERIOD))

check-flat-timing:
	ROUTER="$(ROUTER)" SLICE=$(CHECK_SLICE) TOP=$(CHECK_TOP) TOP_SIGNOFF=$(TOP_SIGNOFF) $(PERIOD_OVERRIDE) checks/flat_timing.sh

check-scan-shift:
	GATE_SIMULATOR="$(GATE_SIMULATOR)" python3 checks/scan_shift.py --slice $(CHECK_SLICE)/finish.v --top $(CHECK_TOP)/finish.v

check-reset-sim:
	GATE_SIMULATOR="$(GATE_SIMULATOR)" SLICE=$(CHECK_SLICE) TOP=$(CHECK_TOP) checks/reset_sim.sh

check-utilization:
	FRT_DEF=$(CHECK_SLICE)/finish.def openroad -exit -no_init -no_splash -threads 1 checks/utilization.tcl 2>&1 | grep -E '^(PASS|FAIL)'

check-slvt:
	python3 checks/slvt_share.py frt_slice=$(CHECK_SLICE)/finish.v frt_top=$(CHECK_TOP)/finish.v

check-clock-trees:
	ROUTER="$(ROUTER)" SLICE=$(CHECK_SLICE) TOP=$(CHECK_TOP) $(PERIOD_OVERRIDE) checks/clock_tree.sh

# the macros' read and write clocks against the registers that launch into and capture from them, at SS and FF
.PHONY: check-macro-clock-skew
check-macro-clock-skew:
	ROUTER="$(ROUTER)" SLICE=$(CHECK_SLICE) $(PERIOD_OVERRIDE) checks/macro_clocks_skew.sh

# the slice's sign-off power split into macro clock pins, other macro pins, the
# macro allowance, registers, clock tree, logic and leakage
POWER_RUN ?= build/signoff/frt_slice
.PHONY: power-breakdown
power-breakdown:
	python3 checks/power_breakdown.py $(POWER_RUN)

# every macro's write clock edges against its write enable, in the workload run of the RTL
.PHONY: check-macro-clocks
check-macro-clocks:
	BENCH_SIMULATOR="$(BENCH_SIMULATOR)" python3 checks/macro_clocks.py

# the gated write clock against the ungated wrapper, proved on the RTL
.PHONY: check-write-gate
check-write-gate:
	python3 checks/write_gate/prove.py --threads $(THREADS)

signoff-checks:
	@failed=0; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed=1; \
	done; \
	exit $$failed

# the two revisions, once the variables that their rules name stand
$(eval $(call REVISION,eco,$(ECO),$(ECO_PERIOD_PS),eco/round.tcl,eco))
$(eval $(call REVISION,950,$(ECO_950),$(SPEED_PERIOD_PS),eco/speed_round.tcl eco/timing.tcl eco/image.tcl,eco-950))

# the six sign-off runs; a top's run reads its slice's report, and the own
# checks read the top's sign-off constraints. The three sets of own checks
# share their work folders, so they run one after the other.
SIGNOFF_CONFIGS := frt_slice frt_top frt_slice_eco frt_top_eco frt_slice_950 frt_top_950
.PHONY: $(addprefix signoff-run-,$(SIGNOFF_CONFIGS)) own-checks-base own-checks-eco own-checks-950 signoff-all
$(addprefix signoff-run-,$(SIGNOFF_CONFIGS)): signoff-run-%:
	signoff run -j $(THREADS) signoff/$*.toml
signoff-run-frt_top: signoff-run-frt_slice
signoff-run-frt_top_eco: signoff-run-frt_slice_eco
signoff-run-frt_top_950: signoff-run-frt_slice_950

own-checks-base: signoff-run-frt_top
	@failed=0; \
	$(MAKE) --no-print-directory signoff-checks || failed=1; \
	$(MAKE) --no-print-directory check-macro-clocks || failed=1; \
	$(MAKE) --no-print-directory check-write-gate || failed=1; \
	exit $$failed
own-checks-eco: signoff-run-frt_top_eco own-checks-base
	$(MAKE) --no-print-directory signoff-checks-eco
own-checks-950: signoff-run-frt_top_950 own-checks-eco
	$(MAKE) --no-print-directory signoff-checks-950

signoff-all: own-checks-base own-checks-eco own-checks-950 equiv-base-slice equiv-eco-slice equiv-eco-top \
  equiv-950-slice equiv-950-top handoff

# The base and both revisions from scratch: the layouts and rounds one after
# the other, then the sign-off runs, own checks, proofs and hand-off views
# three at a time, each sign-off run with THREADS threads, so that the three
# revisions' runs go side by side.
signoff:
	rm -rf $(SLICE) $(TOP) $(ECO) $(ECO_950) $(HANDOFF)
	$(MAKE) finish-slice finish-top views-top
	$(MAKE) eco eco-950
	$(MAKE) -k -j3 --output-sync=target signoff-all

clean:
	rm -rf $(SLICE) $(TOP)

# pin lists of the frozen outline
# The lists were written from release 1.2's layouts, named on the command line
# as PIN_SLICE_DEF and PIN_TOP_DEF.
PIN_SITE_LEF := $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef
CHECK_PINS_SLICE ?= $(CHECK_SLICE)/finish.def
CHECK_PINS_TOP ?= $(CHECK_TOP)/finish.def
.PHONY: pin-lists check-pins

pin-lists:
	@test -n "$(PIN_SLICE_DEF)" -a -n "$(PIN_TOP_DEF)" || { echo "name release 1.2's DEFs as PIN_SLICE_DEF and PIN_TOP_DEF"; exit 1; }
	mkdir -p runs/pins
	python3 checks/pin_list.py --lef $(PIN_SITE_LEF) write $(PIN_SLICE_DEF) runs/pins/frt_slice.pins
	python3 checks/pin_list.py --lef $(PIN_SITE_LEF) write $(PIN_TOP_DEF) runs/pins/frt_top.pins

check-pins:
	python3 checks/pin_list.py --lef $(PIN_SITE_LEF) check runs/pins/frt_slice.pins=$(CHECK_PINS_SLICE) \
	  runs/pins/frt_top.pins=$(CHECK_PINS_TOP)

# DENC: test cases, bench, synthesis, layout, checks and sign-off

THREADS ?= 8
MATCH_LEN ?= 32
BUILD = build/denc
ECO_A = build/denc_eco
ECO_B = build/denc_revb_eco
ECO_SYNTH_DIR = build/eco
G9 = build/denc_900
G9B = build/denc_900_revb

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: cases bench synth floorplan place cts route final equivalence early check-floorplan ci-signoff ci signoff FORCE
.PHONY: eco-ci-signoff
.PHONY: scan-flush scan-flush-fault xcheck xcheck-fault eco check-floorplan-fault clock-check vt-share views

# Content keys
# A stage reruns only when the content of its inputs or its settings change,
# whatever the files' dates. Its key file holds their sums and is rewritten,
# and so dated anew, only when that text changes. Arguments: the input files,
# the settings, and a command that prints the versions of the tools it runs.
quote = '$(subst ','\'',$(1))'

define content_key
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$(1)) && printf '%s\n' $(call quote,$(2)) && { $(or $(3),true); } 2>&1; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Test cases
cases: $(BUILD)/cases.done

$(BUILD)/cases.key: FORCE
	$(call content_key,$(wildcard model/*.py),MATCH_LEN=$(MATCH_LEN))

$(BUILD)/cases.done: $(BUILD)/cases.key
	python3 model/make_cases.py --match-len $(MATCH_LEN) --out tests/cases
	touch $@

# Bench on the RTL, in Verilator and in four states
# The file list and the runs come from design.json, with the project's own
# models of the macros and the clock gate. A run passes when its last line,
# Verilator's closing report aside, is BENCH PASS.
BENCH_DIR = $(BUILD)/bench

define BENCH_LISTS
import json, sys
folder = sys.argv[1]
design_file = sys.argv[2] if len(sys.argv) > 2 else "design.json"
design = json.load(open(design_file))
bench = design["bench"]
models = ["rtl/sim/fakeram7_64x256.v", "rtl/sim/fakeram7_256x32.v", "rtl/sim/ICGx1_ASAP7_75t_R.v"]
# Models of a release's own macros lie in its RTL copy
own = [name for name in design.get("macros", []) if name not in ("fakeram7_64x256", "fakeram7_256x32")]
models += ["%s/sim/%s.v" % (design["files"][0].rsplit("/", 1)[0], name) for name in own]
files = [name for name in design["files"] + models if name not in bench["files"]]
with open(folder + "/bench.f", "w") as listing:
    for path in design["inc"] + bench["inc"]:
        listing.write("-I" + path + "\n")
    listing.write("\n".join(dict.fromkeys(files + bench["files"])) + "\n")
with open(folder + "/runs.txt", "w") as runs:
    period = design["clocks"][0]["period_ns"]
    for words in bench["plusargs"]:
        runs.write("%s +period_ns=%s\n" % (words, period))
with open(folder + "/top.txt", "w") as top:
    top.write(bench["top"] + "\n")
with open(folder + "/inputs.txt", "w") as inputs:
    inputs.write("\n".join([design_file] + files + bench["files"] + bench["data"]) + "\n")
endef
export BENCH_LISTS

bench: $(BENCH_DIR)/bench.done

$(BENCH_DIR)/inputs.txt: FORCE
	@mkdir -p $(BENCH_DIR)
	@python3 -c "$$BENCH_LISTS" $(BENCH_DIR)

$(BENCH_DIR)/bench.key: $(BENCH_DIR)/inputs.txt $(BUILD)/cases.done FORCE
	$(call content_key,$$(find $$(cat $<) -type f),THREADS=$(THREADS),verilator --version; $(FOUR_STATE_VERSION))

$(BENCH_DIR)/bench.done: $(BENCH_DIR)/bench.key
	rm -rf $(BENCH_DIR)/obj $(BENCH_DIR)/*.log
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(THREADS) \
	    --top-module $$(cat $(BENCH_DIR)/top.txt) -Mdir $(BENCH_DIR)/obj -f $(BENCH_DIR)/bench.f \
	    > $(BENCH_DIR)/verilator.log 2>&1 || { tail -30 $(BENCH_DIR)/verilator.log; exit 1; }
	@run=0; failed=0; while read -r words; do \
	    run=$$((run + 1)); \
	    for simulator in two_state four_state; do \
	        log=$(BENCH_DIR)/$$simulator.$$run.log; \
	        if [ $$simulator = two_state ]; then \
	            $(BENCH_DIR)/obj/V$$(cat $(BENCH_DIR)/top.txt) $$words > $$log 2>&1; \
	        else \
	            $(call FOUR_STATE,$(BENCH_DIR)/bench.f,$$(cat $(BENCH_DIR)/top.txt),$$words) > $$log 2>&1; \
	        fi; \
	        status=$$?; \
	        last=$$(grep -v '^- ' $$log | tail -n 1); \
	        if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	            echo "bench: $$simulator $$words: pass"; \
	        else \
	            echo "bench: $$simulator $$words: FAIL (exit $$status, $$log)"; failed=$$((failed + 1)); \
	        fi; \
	    done; \
	done < $(BENCH_DIR)/runs.txt; \
	[ $$run -gt 0 ] && [ $$failed -eq 0 ]
	touch $@

# Probe bench on the RTL, in Verilator and in four states
# Its runs read the clock gates and preload the counters by hierarchical names,
# which the sign-off bench may not use. Same file list as the bench.
PROBE_DIR = $(BUILD)/probe
PROBE_RUNS = gating wrap
PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

.PHONY: probe probe-faults

probe: $(PROBE_DIR)/probe.done

$(PROBE_DIR)/probe.f: $(BENCH_DIR)/inputs.txt
	@mkdir -p $(PROBE_DIR)
	@{ grep -v '^tb/denc_tb\.sv$$' $(BENCH_DIR)/bench.f; echo tb/denc_probe_tb.sv; } > $@

$(PROBE_DIR)/probe.key: $(PROBE_DIR)/probe.f FORCE
	$(call content_key,$$(cat $<) $<,THREADS=$(THREADS) PERIOD_NS=$(PERIOD_NS),verilator --version; $(FOUR_STATE_VERSION))

$(PROBE_DIR)/probe.done: $(PROBE_DIR)/probe.key
	rm -rf $(PROBE_DIR)/obj $(PROBE_DIR)/*.log
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(THREADS) \
	    --top-module denc_probe_tb -Mdir $(PROBE_DIR)/obj -f $(PROBE_DIR)/probe.f \
	    > $(PROBE_DIR)/verilator.log 2>&1 || { tail -30 $(PROBE_DIR)/verilator.log; exit 1; }
	@failed=0; for run in $(PROBE_RUNS); do \
	    for simulator in two_state four_state; do \
	        log=$(PROBE_DIR)/$$simulator.$$run.log; \
	        if [ $$simulator = two_state ]; then \
	            $(PROBE_DIR)/obj/Vdenc_probe_tb +test=$$run +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	        else \
	            $(call FOUR_STATE,$(PROBE_DIR)/probe.f,denc_probe_tb,+test=$$run +period_ns=$(PERIOD_NS)) > $$log 2>&1; \
	        fi; \
	        status=$$?; \
	        last=$$(grep -v '^- ' $$log | tail -n 1); \
	        if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	            echo "probe: $$simulator $$run: pass"; \
	        else \
	            echo "probe: $$simulator $$run: FAIL (exit $$status, $$log)"; failed=$$((failed + 1)); \
	            grep -m 5 'ERROR' $$log | sed 's/^/    /'; \
	        fi; \
	    done; \
	done; \
	[ $$failed -eq 0 ]
	touch $@

# Faults that the probe runs and the bench's regs run must catch
# Each target applies a bad-input edit from tests/cases to a copy of the RTL,
# reruns the one run that holds the broken rule, and passes only when that run
# fails with the expected message.
PROBE_FAULT_DIR = $(BUILD)/probe_fault
PROBE_FAULTS = lane_gate_open framing_w1c_wins clear_loses_to_count counters_saturate

.PHONY: $(addprefix probe-fault-,$(PROBE_FAULTS))

FAULT_MESSAGE_lane_gate_open = ERROR gating: lane 0 gate rose
FAULT_MESSAGE_framing_w1c_wins = accepted on the edge at which the write takes effect: the bit reads 0, expected 1
FAULT_MESSAGE_clear_loses_to_count = ERROR clear, literal transferred on the edge at which the write takes effect: LITERALS reads
FAULT_MESSAGE_counters_saturate = reads 0xffffffff, expected 0x0

# $(call probe_fault,case,RTL file,file list,bench top,plusargs)
define probe_fault
probe-fault-$(1): $(PROBE_DIR)/probe.f $(BUILD)/cases.done
	rm -rf $(PROBE_FAULT_DIR)/$(1) && mkdir -p $(PROBE_FAULT_DIR)/$(1)
	cp -r rtl $(PROBE_FAULT_DIR)/$(1)/
	sed -f tests/cases/$(1).sed $(2) > $(PROBE_FAULT_DIR)/$(1)/$(2)
	! cmp -s $(2) $(PROBE_FAULT_DIR)/$(1)/$(2)
	sed 's|^rtl/|$(PROBE_FAULT_DIR)/$(1)/rtl/|' $(3) > $(PROBE_FAULT_DIR)/$(1)/sim.f
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(THREADS) \
	    --top-module $(4) -Mdir $(PROBE_FAULT_DIR)/$(1)/obj -f $(PROBE_FAULT_DIR)/$(1)/sim.f \
	    > $(PROBE_FAULT_DIR)/$(1)/verilator.log 2>&1 || { tail -30 $(PROBE_FAULT_DIR)/$(1)/verilator.log; exit 1; }
	! $(PROBE_FAULT_DIR)/$(1)/obj/V$(4) $(5) +period_ns=$(PERIOD_NS) > $(PROBE_FAULT_DIR)/$(1)/run.log 2>&1
	grep -F '$(FAULT_MESSAGE_$(1))' $(PROBE_FAULT_DIR)/$(1)/run.log
endef

$(eval $(call probe_fault,lane_gate_open,rtl/denc_lane.v,$(PROBE_DIR)/probe.f,denc_probe_tb,+test=gating))
$(eval $(call probe_fault,framing_w1c_wins,rtl/denc_regs.v,$(BENCH_DIR)/bench.f,denc_tb,+test=regs))
$(eval $(call probe_fault,clear_loses_to_count,rtl/denc_regs.v,$(BENCH_DIR)/bench.f,denc_tb,+test=regs))
$(eval $(call probe_fault,counters_saturate,rtl/denc_regs.v,$(PROBE_DIR)/probe.f,denc_probe_tb,+test=wrap))

# Every fault target, each run even when one before it fails
probe-faults:
	@passed=0; failed=0; \
	for fault in $(PROBE_FAULTS); do \
	    if $(MAKE) --no-print-directory probe-fault-$$fault; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); echo "probe-faults: $$fault not caught"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Synthesis
SYNTH_DIR = $(BUILD)
RTL = $(sort $(wildcard rtl/*.v))
FUNC_SDC = constraints/denc_func.sdc

synth: $(SYNTH_DIR)/synth.v

$(BUILD)/synth.key: FORCE
	$(call content_key,$(RTL) $(FUNC_SDC) tools/synth.tcl,$(SYNTHESIZE),$(SYNTHESIS_VERSION))

$(SYNTH_DIR)/synth.v: $(BUILD)/synth.key
	$(SYNTHESIZE) > $(BUILD)/synth.log 2>&1 || { tail -30 $(BUILD)/synth.log; exit 1; }
	@grep "FLOW-040" $(BUILD)/synth.log
	@cat $(SYNTH_DIR)/synth_figures.txt

# Layout
# Each stage reads the database of the one before from $(BUILD) and writes
# its own. A stage's inputs are its script, the scripts that it sources, the
# constraints and the database that it reads.
stage_scripts = $(1) $(addprefix flow/,$(notdir $(shell grep -oE 'flow_dir/[A-Za-z_]+\.(tcl|py)' $(1))))

define layout_stage
$(BUILD)/$(1).key: $(3) FORCE
	$$(call content_key,$(call stage_scripts,$(2)) $(FUNC_SDC) $(3),$$(call LAYOUT_STAGE,$(2),$(BUILD)/$(1).log),$(LAYOUT_VERSION))

$(BUILD)/$(1).odb: $(BUILD)/$(1).key
	$$(call LAYOUT_STAGE,$(2),$(BUILD)/$(1).log) > /dev/null 2>&1 || { tail -30 $(BUILD)/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,floorplan,flow/floorplan.tcl,$(SYNTH_DIR)/synth.v))
$(eval $(call layout_stage,scan,flow/scan_insert.tcl,$(BUILD)/floorplan.odb))
$(eval $(call layout_stage,place,flow/place.tcl,$(BUILD)/scan.odb))
$(eval $(call layout_stage,cts,flow/cts.tcl,$(BUILD)/place.odb))
$(eval $(call layout_stage,route,flow/route.tcl,$(BUILD)/cts.odb))
$(eval $(call layout_stage,eco,flow/eco.tcl,$(BUILD)/route.odb))
$(eval $(call layout_stage,final,flow/final.tcl,$(BUILD)/eco.odb))

floorplan: $(BUILD)/floorplan.odb

place: $(BUILD)/place.odb

cts: $(BUILD)/cts.odb

route: $(BUILD)/route.odb

eco: $(BUILD)/eco.odb

final: $(BUILD)/final.odb

# Floorplan and scan targets of the placed design; the fault target moves one
# operation pin to the west edge in a copy and passes only when the check fails
FLOORPLAN_FAULT_DIR = $(BUILD)/check_floorplan_fault

check-floorplan: $(BUILD)/place.odb
	python3 scripts/check_floorplan.py --results $(BUILD)

check-floorplan-fault: $(BUILD)/place.odb
	mkdir -p $(FLOORPLAN_FAULT_DIR)
	sed -f tests/cases/place_pin_west.sed $(BUILD)/place.def > $(FLOORPLAN_FAULT_DIR)/place.def
	! python3 scripts/check_floorplan.py --def $(FLOORPLAN_FAULT_DIR)/place.def > $(FLOORPLAN_FAULT_DIR)/check.out
	grep -q '^FAIL pin sides: ops_tdata\[0\]' $(FLOORPLAN_FAULT_DIR)/check.out

# Clock insertion delay and skew at SS, TT and FF over every sink, and the
# SLVT share of cells, on the final layout
clock-check: $(BUILD)/final.odb
	scripts/clock_tree_check $(BUILD)/final.def --report $(BUILD)/clock_tree.rpt

vt-share: $(BUILD)/final.odb
	scripts/vt_share $(BUILD)/final.v > $(BUILD)/vt_share.rpt; status=$$?; cat $(BUILD)/vt_share.rpt; exit $$status

# Scan shift through every chain of the final netlist; the fault target cuts
# chain 5 in a copy and passes only when the check fails on it
SCAN_FLUSH = python3 scripts/scan_flush --chains $(BUILD)/scan_chains.tsv --simulator '$(call GATE_SIM,{files},{top})'
SCAN_FAULT_DIR = $(BUILD)/scan_flush_fault

scan-flush: $(BUILD)/final.odb
	$(SCAN_FLUSH) $(BUILD)/final.v --work $(BUILD)/scan_flush --report $(BUILD)/scan_flush.rpt

scan-flush-fault: $(BUILD)/final.odb
	mkdir -p $(SCAN_FAULT_DIR)
	sed -f tests/cases/scan_chain_cut.sed $(BUILD)/final.v > $(SCAN_FAULT_DIR)/final.v
	! $(SCAN_FLUSH) $(SCAN_FAULT_DIR)/final.v --work $(SCAN_FAULT_DIR) --report $(SCAN_FAULT_DIR)/scan_flush.rpt > /dev/null
	grep "^FAIL chain 5:" $(SCAN_FAULT_DIR)/scan_flush.rpt

# Control outputs after both resets, from an all-X start, on the final netlist
# (XCHECK_NETLIST=$(BUILD)/synth.v takes the synthesized one); the fault target
# cuts rst_n in a copy and passes only when the check fails on it
XCHECK_NETLIST = $(BUILD)/final.v
XCHECK = python3 scripts/xcheck --simulator '$(call GATE_SIM,{files},{top})'
XCHECK_FAULT_DIR = $(BUILD)/xcheck_fault

xcheck: $(if $(filter $(BUILD)/final.v,$(XCHECK_NETLIST)),$(BUILD)/final.odb,$(XCHECK_NETLIST))
	$(XCHECK) $(XCHECK_NETLIST) --work $(BUILD)/xcheck --report $(BUILD)/xcheck.rpt

xcheck-fault: $(if $(filter $(BUILD)/final.v,$(XCHECK_NETLIST)),$(BUILD)/final.odb,$(XCHECK_NETLIST))
	mkdir -p $(XCHECK_FAULT_DIR)
	sed -f tests/cases/xcheck_reset_cut.sed $(XCHECK_NETLIST) > $(XCHECK_FAULT_DIR)/netlist.v
	! $(XCHECK) $(XCHECK_FAULT_DIR)/netlist.v --work $(XCHECK_FAULT_DIR) --report $(XCHECK_FAULT_DIR)/xcheck.rpt > /dev/null
	grep "^FAIL base_tready is X" $(XCHECK_FAULT_DIR)/xcheck.rpt

# Equivalence of the placed netlist with the RTL
EQ_DIR = $(BUILD)/equivalence

equivalence: $(EQ_DIR)/passed

$(EQ_DIR)/equivalence.key: $(BUILD)/place.odb FORCE
	$(call content_key,$(BUILD)/place.v $(SYNTH_DIR)/synth.v $(RTL) $(EQ_INPUTS),$(REFERENCE),$(SYNTHESIS_VERSION); $(EQUIVALENCE_VERSION))

$(EQ_DIR)/passed: $(EQ_DIR)/equivalence.key
	rm -rf $(EQ_DIR)/in && mkdir -p $(EQ_DIR)/in
	$(REFERENCE) > $(EQ_DIR)/reference.log 2>&1 || { tail -30 $(EQ_DIR)/reference.log; exit 1; }
	$(call EQ_NETLIST,$(BUILD)/place.v)
	cp -r $(SYNTH_DIR)/synth_stages $(EQ_DIR)/in/stages
	$(EQ_JOB)
	$(EQUIVALENCE) > $(EQ_DIR)/equivalence.out 2>&1 || { tail -5 $(EQ_DIR)/equivalence.out; exit 1; }
	@tail -1 $(EQ_DIR)/equivalence.out
	touch $@

# Sign-off checks
SIGNOFF_CONFIG = signoff/denc.toml

early: $(BUILD)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.def -j $(THREADS)

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/ci

# Sign-off's function checks of release 1.1 on the patched RTL
eco-ci-signoff: $(ECO_SYNTH_DIR)/rtl.done
	signoff run signoff/denc_eco.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/eco_ci

# The steps of every landing
# The files that several lanes need are made first, in one step, because two
# makes that build one file at once race. The lanes then run side by side
# and take those files as made (--assume-old). Each lane runs its steps in
# order, each even when one before it fails, and logs to build/ci/LANE.log.
CI_DIR = build/ci
CI_SHARED = $(BUILD)/cases.done $(BUILD)/floorplan.odb $(ECO_SYNTH_DIR)/rtl.done $(R21)/rtl.done $(R21)/tb.done \
    $(R31)/rtl.done $(R40)/rtl.done $(R40)/tb.done
CI_LANES = signoff signoff-11 signoff-900 signoff-21 signoff-revc signoff-revc-lp signoff-revd bench-21 probe eco \
    lead-40 layout revc revc-lp revd

# Sign-off's function groups run once for each release, on the configuration
# of revision A, C or D. Revision B's configurations name revision A's design
# description and add no bench, mutant or coverage entries, so their runs
# would repeat revision A's. Their lock check would add nothing either,
# because no locked limits file carries a revision B name.
#
# The placed netlists of revisions A, C and D and of release 3.1 are each
# proved equal to their RTL. Releases 1.1 and 2.1 have no placement of their
# own, since each is a change to routed layouts that the landing check does
# not build, so no netlist of theirs is proved here. Their RTL is still
# proved against the placements made from it (release 2.0's from release
# 1.1's RTL, revision C's from release 2.1's). Their own netlists are proved
# only in make signoff, by sign-off's equiv and rtl checks and, for release
# 2.1, by metal-equivalence-21-a and -b.

# Lanes and their threads
# Most of a bench compile is one large C++ file, so the bench lanes take two
# threads. The shared step and the layout lanes keep the default, so that
# make ci in a working tree keeps its layouts' keys. The probe bench and its
# faults share a lane, because the faults' own make rewrites the bench's
# file lists.
CI_THREADS_signoff = 4
CI_STEPS_signoff = ci-signoff
CI_THREADS_signoff-11 = 4
CI_STEPS_signoff-11 = eco-ci-signoff
CI_THREADS_signoff-900 = 4
CI_STEPS_signoff-900 = ci-signoff-900
CI_THREADS_signoff-21 = 4
CI_STEPS_signoff-21 = ci-signoff-21
CI_THREADS_signoff-revc = 4
CI_STEPS_signoff-revc = ci-signoff-revc
CI_THREADS_signoff-revc-lp = 4
CI_STEPS_signoff-revc-lp = ci-signoff-revc-lp
CI_THREADS_signoff-revd = 4
CI_STEPS_signoff-revd = ci-signoff-revd
CI_THREADS_bench-21 = 2
CI_STEPS_bench-21 = ci-bench-21
CI_THREADS_probe = 2
CI_STEPS_probe = probe probe-faults
CI_THREADS_eco = 2
CI_STEPS_eco = eco-ci
CI_THREADS_lead-40 = 2
CI_STEPS_lead-40 = ci-lead-40
CI_THREADS_layout = 8
CI_STEPS_layout = place equivalence early check-floorplan check-floorplan-fault \
    place-900 equivalence-900 early-900 check-floorplan-place-900 check-floorplan-900-fault
CI_THREADS_revc = 8
CI_STEPS_revc = place-revc equivalence-place-revc early-revc check-floorplan-place-revc check-floorplan-revc-fault
CI_THREADS_revc-lp = 8
CI_STEPS_revc-lp = place-revc-lp equivalence-place-revc-lp early-revc-lp check-floorplan-place-revc-lp \
    check-floorplan-revc-lp-fault
CI_THREADS_revd = 8
CI_STEPS_revd = place-revd equivalence-place-revd equivalence-place-revd-fault early-revd check-floorplan-place-revd \
    check-floorplan-revd-fault check-straps-revd check-straps-revd-fault

CI_STEPS = ci-shared $(foreach lane,$(CI_LANES),$(CI_STEPS_$(lane)))
CI_OLD = $(addprefix --assume-old=,$(CI_SHARED) $(G9_PINS))

.PHONY: ci-shared

ci-shared:
	@$(MAKE) --no-print-directory $(CI_SHARED)

# A lane's steps, each step's result and time in LANE.steps, and the end of
# a failing step's log in STEP.tail: lane NAME THREADS MAKE-OPTIONS STEP...
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR); \
	lane() { \
	    name=$$1; threads=$$2; options=$$3; shift 3; log=$(CI_DIR)/$$name.log; : > $$log; \
	    for step in "$$@"; do \
	        start=$$(date +%s); first=$$(($$(wc -l < $$log) + 1)); \
	        echo "ci: $$step (THREADS=$$threads)" >> $$log; \
	        if $(MAKE) --no-print-directory THREADS=$$threads $$options $$step >> $$log 2>&1; then \
	            result=passed; \
	        else \
	            result=failed; tail -n +$$first $$log | tail -n 40 > $(CI_DIR)/$$step.tail; \
	        fi; \
	        seconds=$$(($$(date +%s) - start)); \
	        echo "$$step $$result $$seconds" >> $(CI_DIR)/$$name.steps; \
	        echo "ci: $$name: $$step $$result, $$seconds s"; \
	    done; \
	}; \
	lane shared $(CI_THREADS_layout) "" ci-shared; \
	$(foreach name,$(CI_LANES),lane $(name) $(CI_THREADS_$(name)) "$(CI_OLD)" $(CI_STEPS_$(name)) &) \
	wait; \
	for name in shared $(CI_LANES); do \
	    echo "ci: lane $$name: $$(awk '{ total += $$3 } END { print total }' $(CI_DIR)/$$name.steps) s"; \
	done; \
	passed=$$(cat $(CI_DIR)/*.steps | grep -c ' passed '); \
	failed=$$(($(words $(CI_STEPS)) - passed)); \
	for step in $(CI_STEPS); do \
	    grep -q "^$$step passed " $(CI_DIR)/*.steps && continue; \
	    echo "ci: $$step failed"; \
	    if [ -s $(CI_DIR)/$$step.tail ]; then sed 's/^/    /' $(CI_DIR)/$$step.tail; else echo "    no result"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The hand-off views of both revisions, which sign-off holds to the committed
# ones, then the whole sign-off run of revision A, its own checks, revision
# B's run and checks, those of release 1.1's ECO on both revisions, those of
# release 2.0's layouts, those of release 2.1's, those of revision C and of
# release 3.1, each run even when one before it fails
SIGNOFF_FLAGS =
OWN_CHECKS = probe probe-faults check-floorplan check-floorplan-fault scan-flush scan-flush-fault xcheck xcheck-fault \
    clock-check vt-share

signoff: $(BUILD)/final.odb
	@failed=0; \
	$(MAKE) --no-print-directory views views-fault || { failed=$$((failed + 1)); echo "signoff: views failed"; }; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out build/signoff/denc $(SIGNOFF_FLAGS) || failed=$$((failed + 1)); \
	for step in $(OWN_CHECKS) revb-signoff eco-signoff signoff-900 signoff-21 signoff-revc signoff-revc-lp signoff-revd; do \
	    $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "signoff: $$step failed"; }; \
	done; \
	echo "signoff: $$failed failed"; \
	[ $$failed -eq 0 ]

# Revision B
# The frozen netlist in an outline one tenth narrower, in its own folder. It
# starts from revision A's final netlist, whose logic it must keep, and takes
# revision A's die, pins and chains, so its floorplan waits for revision A's
# final stage. From placement on, revision B runs the same stages without
# stitching again.
REVB = build/denc_revb
REVB_NETLIST = $(BUILD)/final.v
REVB_FROM_A = $(REVB_NETLIST) $(BUILD)/pins.tsv $(BUILD)/floorplan.def $(BUILD)/scan_chains.tsv $(SYNTH_DIR)/synth.v
REVB_STAGE = REVISION_A=$(BUILD) $(call LAYOUT_STAGE_IN,$(1),$(REVB)/$(2).log,$(REVB),$(REVB_NETLIST))

.PHONY: revb-floorplan revb-place revb-cts revb-route revb-eco revb-final revb-equivalence
.PHONY: revb-pins revb-pins-fault revb-clock-check revb-vt-share revb-scan-flush revb-signoff

define revb_stage
$(REVB)/$(1).key: $(3) FORCE
	$$(call content_key,$(call stage_scripts,$(2)) $(FUNC_SDC) $(4),$$(call REVB_STAGE,$(2),$(1)),$(LAYOUT_VERSION))

$(REVB)/$(1).odb: $(REVB)/$(1).key
	$$(call REVB_STAGE,$(2),$(1)) > /dev/null 2>&1 || { tail -30 $(REVB)/$(1).log; exit 1; }
	$(5)
endef

# The synthesized netlist and the chain list are revision A's, and are copied
# beside revision B's layout for its sign-off and checks.
$(eval $(call revb_stage,floorplan,flow/revb_floorplan.tcl,$(BUILD)/final.odb,$(REVB_FROM_A),cp $(SYNTH_DIR)/synth.v $(BUILD)/scan_chains.tsv $(REVB)/))
$(eval $(call revb_stage,place,flow/revb_place.tcl,$(REVB)/floorplan.odb,$(REVB)/floorplan.odb))
$(eval $(call revb_stage,cts,flow/cts.tcl,$(REVB)/place.odb,$(REVB)/place.odb))
$(eval $(call revb_stage,route,flow/route.tcl,$(REVB)/cts.odb,$(REVB)/cts.odb))
$(eval $(call revb_stage,eco,flow/eco.tcl,$(REVB)/route.odb,$(REVB)/route.odb))
$(eval $(call revb_stage,final,flow/final.tcl,$(REVB)/eco.odb,$(REVB)/eco.odb))

revb-floorplan: $(REVB)/floorplan.odb

revb-place: $(REVB)/place.odb

revb-cts: $(REVB)/cts.odb

revb-route: $(REVB)/route.odb

revb-eco: $(REVB)/eco.odb

revb-final: $(REVB)/final.odb

# Revision B's final netlist against revision A's, register by register
REVB_EQ_DIR = $(REVB)/equivalence

revb-equivalence: $(REVB_EQ_DIR)/passed

$(REVB_EQ_DIR)/equivalence.key: $(REVB)/final.odb FORCE
	$(call content_key,$(BUILD)/final.v $(REVB)/final.v $(EQ_PAIR_INPUTS),$(call EQ_PAIR_JOB,$(REVB_EQ_DIR)),$(EQUIVALENCE_VERSION))

$(REVB_EQ_DIR)/passed: $(REVB_EQ_DIR)/equivalence.key
	rm -rf $(REVB_EQ_DIR)/in && mkdir -p $(REVB_EQ_DIR)/in
	cp $(BUILD)/final.v $(REVB_EQ_DIR)/in/golden.v
	cp $(REVB)/final.v $(REVB_EQ_DIR)/in/candidate.v
	$(call EQ_PAIR_JOB,$(REVB_EQ_DIR))
	$(call EQ_PAIR,$(REVB_EQ_DIR)) > $(REVB_EQ_DIR)/equivalence.out 2>&1 || { tail -5 $(REVB_EQ_DIR)/equivalence.out; exit 1; }
	@tail -1 $(REVB_EQ_DIR)/equivalence.out
	touch $@

# Pins of the kept edges and the east pin order against revision A; the fault
# target moves one target pin in a copy and passes only when the check fails
REVB_PINS_FAULT_DIR = $(REVB)/check_pins_fault

revb-pins: $(REVB)/final.odb
	python3 scripts/check_revb_pins.py --reference $(BUILD)/final.def --candidate $(REVB)/final.def \
	    --east-pins $(REVB)/east_pins.tsv

revb-pins-fault: $(REVB)/final.odb
	mkdir -p $(REVB_PINS_FAULT_DIR)
	sed -f tests/cases/revb_pin_moved.sed $(REVB)/final.def > $(REVB_PINS_FAULT_DIR)/final.def
	! python3 scripts/check_revb_pins.py --reference $(BUILD)/final.def \
	    --candidate $(REVB_PINS_FAULT_DIR)/final.def --east-pins $(REVB)/east_pins.tsv \
	    > $(REVB_PINS_FAULT_DIR)/check.out
	grep -q '^FAIL kept pins: target_tdata\[0\]' $(REVB_PINS_FAULT_DIR)/check.out

# Clock insertion and skew, the SLVT share and the scan shift of revision B
revb-clock-check: $(REVB)/final.odb
	scripts/clock_tree_check $(REVB)/final.def --report $(REVB)/clock_tree.rpt

revb-vt-share: $(REVB)/final.odb
	scripts/vt_share $(REVB)/final.v > $(REVB)/vt_share.rpt; status=$$?; cat $(REVB)/vt_share.rpt; exit $$status

REVB_SCAN_FLUSH = python3 scripts/scan_flush --chains $(REVB)/scan_chains.tsv --simulator '$(call GATE_SIM,{files},{top})'

revb-scan-flush: $(REVB)/final.odb
	$(REVB_SCAN_FLUSH) $(REVB)/final.v --work $(REVB)/scan_flush --report $(REVB)/scan_flush.rpt

# Floorplan and scan targets of revision B's placed design, and its control
# outputs after both resets from an all-X start
.PHONY: revb-check-floorplan revb-xcheck

revb-check-floorplan: $(REVB)/place.odb
	python3 scripts/check_floorplan.py --results $(REVB) --revision b

revb-xcheck: $(REVB)/final.odb
	$(XCHECK) $(REVB)/final.v --work $(REVB)/xcheck --report $(REVB)/xcheck.rpt

# The whole sign-off run of revision B, then its own checks, each run even
# when one before it fails
REVB_CHECKS = revb-equivalence revb-pins revb-pins-fault revb-check-floorplan revb-xcheck revb-scan-flush \
    revb-clock-check revb-vt-share

revb-signoff: $(REVB)/final.odb
	@failed=0; \
	signoff run signoff/denc_revb.toml -j $(THREADS) --out build/signoff/denc_revb $(SIGNOFF_FLAGS) || failed=$$((failed + 1)); \
	for step in $(REVB_CHECKS); do \
	    $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "revb-signoff: $$step failed"; }; \
	done; \
	echo "revb-signoff: $$failed failed"; \
	[ $$failed -eq 0 ]

# Hand-off views of both revisions
# Each revision's views are written from its final layout into a folder of
# its own, by the same scripts. The timing models come from the functional
# constraints without their set_driving_cell lines, because the model can
# count the clock port's driver into every arc. Each corner runs in a session
# of its own. The views are then read back in a fresh session, which fails on
# a missing or unreadable view and times a few arcs, and by check_views.py,
# which holds the abstract's pins to the final DEF and the models' arcs to
# the constraints. The abstract and revision B's east pin order are also
# committed in handoff/, so their first line names the target that writes them.
VIEWS_ROOT = build/views
VIEWS_A = $(VIEWS_ROOT)/denc
VIEWS_B = $(VIEWS_ROOT)/denc_revb
VIEW_CORNERS = SS TT FF
SHIFT_SDC = constraints/denc_shift.sdc

VIEW_DIR = $(VIEWS_ROOT)/$(VIEW_NAME)
VIEW_WORK = $(VIEWS_ROOT)/work/$(VIEW_NAME)
VIEW_HEADER = \# Generated by make $@; edit the flow, not this file
VIEW_STAGE = VIEW_NAME=$(VIEW_NAME) VIEWS_DIR=$(VIEW_DIR) VIEWS_CHECK_DIR=$(VIEW_WORK) $(VIEW_SETTINGS) \
    $(call LAYOUT_STAGE_IN,$(1),$(VIEW_WORK)/$(2).log,$(VIEW_LAYOUT),$(VIEW_LAYOUT)/final.v)
VIEW_CHECK = python3 scripts/check_views.py --lef $(1)/$(VIEW_NAME).lef --def $(VIEW_LAYOUT)/final.def \
    --netlist $(1)/$(VIEW_NAME).v --sdc $(1)/$(VIEW_NAME)_func_model.sdc \
    --liberty $(foreach corner,$(VIEW_CORNERS),$(corner)=$(1)/$(VIEW_NAME)_$(corner).lib) \
    $(if $(VIEW_EAST_PINS),--east-pins $(VIEW_EAST_PINS))

define VIEWS_README
DENC hand-off views, written by make @TARGET@ from the final layout in @LAYOUT@

@NAME@.lef               abstract: pins, supplies VDD and VSS on the M9 straps, the drawn shapes of every layer obstructed
@NAME@_SS.lib            timing model at SS (0.63 V, 100 C), functional mode
@NAME@_TT.lib            timing model at TT (0.70 V, 25 C)
@NAME@_FF.lib            timing model at FF (0.77 V, 0 C)
@NAME@_SS.spef           parasitics, extracted once a corner; the kit's rules hold one model, so the values agree
@NAME@_TT.spef
@NAME@_FF.spef
@NAME@.v                 netlist, without fill and decap cells
@NAME@.gds               layout; the fakeram macros are outlines and pin names only, and their layouts must be merged at the top
@NAME@_func.sdc          functional constraints, in ps and fF
@NAME@_shift.sdc         scan shift constraints
@NAME@_func_model.sdc    the functional constraints without set_driving_cell, from which the models were written
@EAST@@NAME@_east_pins.tsv     east pins from south to north, with their centres and revision A's heights

The cell and the module are named denc in both revisions.
Both mode constraints source sdc.tcl of the sign-off command for at_mean_arrival.
The fakeram macros have typical-only Liberty views, so every model is an estimate.
endef
export VIEWS_README

.PHONY: views-a views-b views-fault handoff

views: views-a views-b

views-a: VIEW_NAME = denc
views-a: VIEW_LAYOUT = $(BUILD)
views-a: $(BUILD)/final.odb

views-b: VIEW_NAME = denc_revb
views-b: VIEW_LAYOUT = $(REVB)
views-b: VIEW_EAST_PINS = $(VIEWS_B)/denc_revb_east_pins.tsv
views-b: $(REVB)/final.odb

views-eco-a: VIEW_NAME = denc_eco
views-eco-a: VIEW_LAYOUT = $(ECO_A)
views-eco-a: $(ECO_A)/final.odb

views-eco-b: VIEW_NAME = denc_revb_eco
views-eco-b: VIEW_LAYOUT = $(ECO_B)
views-eco-b: VIEW_EAST_PINS = $(VIEWS_ECO_B)/denc_revb_eco_east_pins.tsv
views-eco-b: $(ECO_B)/final.odb

views-a views-b views-eco-a views-eco-b views-900-a views-900-b views-21-a views-21-b views-revc views-revc-lp views-revd:
	rm -rf $(VIEW_DIR) $(VIEW_WORK) && mkdir -p $(VIEW_DIR) $(VIEW_WORK)
	grep -q '^set_driving_cell' $(FUNC_SDC)
	sed '/^set_driving_cell/d' $(FUNC_SDC) > $(VIEW_DIR)/$(VIEW_NAME)_func_model.sdc
	@for corner in $(VIEW_CORNERS); do \
	    echo "$@: $$corner"; \
	    VIEW_CORNER=$$corner $(call VIEW_STAGE,flow/views.tcl,views_$$corner) > /dev/null 2>&1 \
	        || { tail -30 $(VIEW_WORK)/views_$$corner.log; exit 1; }; \
	done
	mv $(VIEW_DIR)/$(VIEW_NAME).lef $(VIEW_WORK)/abstract.lef
	{ printf '%s\n' '$(VIEW_HEADER)'; sed '1{/^#/d}' $(VIEW_WORK)/abstract.lef; } > $(VIEW_DIR)/$(VIEW_NAME).lef
	cp $(VIEW_LAYOUT)/final.v $(VIEW_DIR)/$(VIEW_NAME).v
	cp $(VIEW_LAYOUT)/final.gds $(VIEW_DIR)/$(VIEW_NAME).gds
	cp $(FUNC_SDC) $(VIEW_DIR)/$(VIEW_NAME)_func.sdc
	cp $(SHIFT_SDC) $(VIEW_DIR)/$(VIEW_NAME)_shift.sdc
	$(if $(VIEW_EAST_PINS),{ printf '%s\n' '$(VIEW_HEADER)'; \
	    python3 scripts/east_pin_order.py --reference $(BUILD)/final.def --layout $(VIEW_LAYOUT)/final.def; } > $(VIEW_EAST_PINS))
	$(call VIEW_STAGE,flow/check_views.tcl,views_check) > /dev/null 2>&1 || { tail -30 $(VIEW_WORK)/views_check.log; exit 1; }
	$(call VIEW_CHECK,$(VIEW_DIR)) > $(VIEW_WORK)/pins_and_arcs.rpt || { cat $(VIEW_WORK)/pins_and_arcs.rpt; exit 1; }
	@printf '%s\n' "$$VIEWS_README" | sed -e 's|@TARGET@|$@|; s|@LAYOUT@|$(VIEW_LAYOUT)|; s|@NAME@|$(VIEW_NAME)|g' \
	    -e '$(if $(VIEW_EAST_PINS),s|^@EAST@||,/^@EAST@/d)' > $(VIEW_DIR)/README.txt
	@{ echo; echo "Read-back of the views"; echo; cat $(VIEW_WORK)/views_check.rpt; echo; \
	    cat $(VIEW_WORK)/pins_and_arcs.rpt; } >> $(VIEW_DIR)/README.txt
	@cat $(VIEW_WORK)/views_check.rpt $(VIEW_WORK)/pins_and_arcs.rpt

# The fault target moves one abstract pin in a copy of revision A's views,
# and drops one output's arcs from a copy of its TT model, and passes only
# when the check fails on each
VIEWS_FAULT_DIR = $(VIEWS_ROOT)/work/fault

views-fault: VIEW_NAME = denc
views-fault: VIEW_LAYOUT = $(BUILD)
views-fault:
	@test -f $(VIEWS_A)/README.txt || { echo "views-fault: no views in $(VIEWS_A); run make views-a first"; exit 1; }
	rm -rf $(VIEWS_FAULT_DIR) && mkdir -p $(VIEWS_FAULT_DIR)/pin $(VIEWS_FAULT_DIR)/arc
	for fault in pin arc; do \
	    cp $(VIEWS_A)/denc.lef $(VIEWS_A)/denc.v $(VIEWS_A)/denc_func_model.sdc $(VIEWS_A)/*.lib $(VIEWS_FAULT_DIR)/$$fault/; \
	done
	sed -f tests/cases/views_pin_moved.sed $(VIEWS_A)/denc.lef > $(VIEWS_FAULT_DIR)/pin/denc.lef
	! $(call VIEW_CHECK,$(VIEWS_FAULT_DIR)/pin) > $(VIEWS_FAULT_DIR)/pin/check.out
	grep '^FAIL signal pins: ops_tdata\[0\] is M4 (0.000 0.000' $(VIEWS_FAULT_DIR)/pin/check.out
	sed -f tests/cases/views_arc_dropped.sed $(VIEWS_A)/denc_TT.lib > $(VIEWS_FAULT_DIR)/arc/denc_TT.lib
	! $(call VIEW_CHECK,$(VIEWS_FAULT_DIR)/arc) > $(VIEWS_FAULT_DIR)/arc/check.out
	grep '^FAIL model TT: ops_tvalid has no clock-to-output arc' $(VIEWS_FAULT_DIR)/arc/check.out

# Committed copies of the abstracts and of revisions B's and C's east pin
# orders for chip integration, which sign-off's rebuilt check holds to the
# ones just built
handoff: handoff-revc
	mkdir -p handoff
	cp $(VIEWS_A)/denc.lef handoff/denc.lef
	cp $(VIEWS_B)/denc_revb.lef handoff/denc_revb.lef
	cp $(VIEWS_B)/denc_revb_east_pins.tsv handoff/denc_revb_east_pins.tsv

# Release 1.1: the loader's clock gate closed while it waits for bases
# The change stands in eco/ as patches, which make applies to a copy of the
# RTL in $(ECO_RTL_DIR); release 1.0's RTL keeps its content. The patched RTL
# is synthesized whole into $(ECO_SYNTH_DIR), from which the ECO stage copies
# the changed logic into each revision's routed database.
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_RTL_DIR = build/eco/rtl
ECO_RTL = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(RTL))

.PHONY: eco-rtl eco-synth

eco-rtl: $(ECO_SYNTH_DIR)/rtl.done

$(ECO_SYNTH_DIR)/rtl.key: FORCE
	$(call content_key,$(RTL) $(wildcard rtl/sim/*.v) $(ECO_PATCHES),)

$(ECO_SYNTH_DIR)/rtl.done: $(ECO_SYNTH_DIR)/rtl.key
	@test -n "$(ECO_PATCHES)"
	rm -rf $(ECO_RTL_DIR) && mkdir -p $(ECO_RTL_DIR)
	cp -r rtl/. $(ECO_RTL_DIR)/
	@for patch in $(ECO_PATCHES); do \
	    echo "eco-rtl: $$patch"; \
	    patch -d $(ECO_RTL_DIR) -p2 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

eco-synth: $(ECO_SYNTH_DIR)/synth.v

$(ECO_SYNTH_DIR)/synth.key: $(ECO_SYNTH_DIR)/rtl.done FORCE
	$(call content_key,$(ECO_RTL) $(FUNC_SDC) tools/synth.tcl,$(call SYNTHESIZE_IN,$(ECO_SYNTH_DIR),$(ECO_RTL)),$(SYNTHESIS_VERSION))

$(ECO_SYNTH_DIR)/synth.v: $(ECO_SYNTH_DIR)/synth.key
	$(call SYNTHESIZE_IN,$(ECO_SYNTH_DIR),$(ECO_RTL)) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(ECO_SYNTH_DIR)/synth_figures.txt

# Release 1.1 benches
# The port bench runs unchanged on the patched RTL. The probe bench's own
# release 1.1 change is a patch in eco/tb/, applied to a copy of the bench in
# $(ECO_TB_DIR), apart from the RTL patches.
ECO_TB_PATCHES = $(sort $(wildcard eco/tb/*.patch))
ECO_TB_DIR = build/eco/tb
ECO_BENCH_DIR = build/eco/bench
ECO_PROBE_DIR = build/eco/probe
ECO_PROBE_FAULT_DIR = build/eco/probe_fault
ECO_CI_DIR = build/eco/ci

.PHONY: eco-bench eco-probe eco-probe-fault eco-ci

# Runs of a bench, one line of plusargs each, logged by test name. A run
# passes as in the bench target, and counts into the shell's passed and failed:
# $(call eco_runs,label,log folder,binary,file list,top,simulators,runs file)
define eco_runs
while read -r words; do \
    name=$$(echo "$$words" | sed 's/^+test=\([^ ]*\).*/\1/'); \
    for simulator in $(6); do \
        log=$(2)/$$simulator.$$name.log; \
        if [ $$simulator = two_state ]; then \
            $(3) $$words > $$log 2>&1; \
        else \
            $(call FOUR_STATE,$(4),$(5),$$words) > $$log 2>&1; \
        fi; \
        status=$$?; \
        last=$$(grep -v '^- ' $$log | tail -n 1); \
        if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
            echo "$(1): $$simulator $$words: pass"; passed=$$((passed + 1)); \
        else \
            echo "$(1): $$simulator $$words: FAIL (exit $$status, $$log)"; failed=$$((failed + 1)); \
            grep -m 5 'ERROR' $$log | sed 's/^/    /'; \
        fi; \
    done; \
done < $(7)
endef

# $(call eco_compile,folder,file list,top)
eco_compile = rm -rf $(1)/obj && verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(THREADS) \
    --top-module $(3) -Mdir $(1)/obj -f $(2) > $(1)/verilator.log 2>&1 || { tail -30 $(1)/verilator.log; exit 1; }

# Patched probe bench
$(ECO_SYNTH_DIR)/tb.key: FORCE
	$(call content_key,tb/denc_probe_tb.sv $(ECO_TB_PATCHES),)

$(ECO_SYNTH_DIR)/tb.done: $(ECO_SYNTH_DIR)/tb.key
	@test -n "$(ECO_TB_PATCHES)"
	rm -rf $(ECO_TB_DIR) && mkdir -p $(ECO_TB_DIR)
	cp tb/denc_probe_tb.sv $(ECO_TB_DIR)/
	@for patch in $(ECO_TB_PATCHES); do \
	    echo "eco-tb: $$patch"; \
	    patch -d $(ECO_TB_DIR) -p2 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

# Port bench on the patched RTL, in Verilator and in four states
eco-bench: $(ECO_BENCH_DIR)/bench.done

$(ECO_BENCH_DIR)/inputs.txt: $(ECO_SYNTH_DIR)/rtl.done FORCE
	@mkdir -p $(ECO_BENCH_DIR)
	@python3 -c "$$BENCH_LISTS" $(ECO_BENCH_DIR)
	@sed -i 's|^rtl/|$(ECO_RTL_DIR)/|' $(ECO_BENCH_DIR)/bench.f $(ECO_BENCH_DIR)/inputs.txt

$(ECO_BENCH_DIR)/bench.key: $(ECO_BENCH_DIR)/inputs.txt $(BUILD)/cases.done FORCE
	$(call content_key,$$(find $$(cat $<) -type f),THREADS=$(THREADS),verilator --version; $(FOUR_STATE_VERSION))

$(ECO_BENCH_DIR)/compile.done: $(ECO_BENCH_DIR)/bench.key
	$(call eco_compile,$(ECO_BENCH_DIR),$(ECO_BENCH_DIR)/bench.f,$$(cat $(ECO_BENCH_DIR)/top.txt))
	touch $@

$(ECO_BENCH_DIR)/bench.done: $(ECO_BENCH_DIR)/compile.done
	rm -f $(ECO_BENCH_DIR)/*_state.*.log
	@passed=0; failed=0; top=$$(cat $(ECO_BENCH_DIR)/top.txt); \
	$(call eco_runs,eco-bench,$(ECO_BENCH_DIR),$(ECO_BENCH_DIR)/obj/V$$top,$(ECO_BENCH_DIR)/bench.f,$$top,two_state four_state,$(ECO_BENCH_DIR)/runs.txt); \
	echo "eco-bench: $$passed passed, $$failed failed"; \
	[ $$passed -gt 0 ] && [ $$failed -eq 0 ]
	touch $@

# Patched probe bench on the patched RTL, in Verilator and in four states
eco-probe: $(ECO_PROBE_DIR)/probe.done

$(ECO_PROBE_DIR)/probe.f: $(ECO_BENCH_DIR)/inputs.txt $(ECO_SYNTH_DIR)/tb.done
	@mkdir -p $(ECO_PROBE_DIR)
	@{ grep -v '^tb/denc_tb\.sv$$' $(ECO_BENCH_DIR)/bench.f; echo $(ECO_TB_DIR)/denc_probe_tb.sv; } > $@
	@printf '+test=%s +period_ns=$(PERIOD_NS)\n' $(PROBE_RUNS) > $(ECO_PROBE_DIR)/runs.txt

$(ECO_PROBE_DIR)/probe.key: $(ECO_PROBE_DIR)/probe.f FORCE
	$(call content_key,$$(cat $<) $< $(ECO_PROBE_DIR)/runs.txt,THREADS=$(THREADS),verilator --version; $(FOUR_STATE_VERSION))

$(ECO_PROBE_DIR)/compile.done: $(ECO_PROBE_DIR)/probe.key
	$(call eco_compile,$(ECO_PROBE_DIR),$(ECO_PROBE_DIR)/probe.f,denc_probe_tb)
	touch $@

$(ECO_PROBE_DIR)/probe.done: $(ECO_PROBE_DIR)/compile.done
	rm -f $(ECO_PROBE_DIR)/*_state.*.log
	@passed=0; failed=0; \
	$(call eco_runs,eco-probe,$(ECO_PROBE_DIR),$(ECO_PROBE_DIR)/obj/Vdenc_probe_tb,$(ECO_PROBE_DIR)/probe.f,denc_probe_tb,two_state four_state,$(ECO_PROBE_DIR)/runs.txt); \
	echo "eco-probe: $$passed passed, $$failed failed"; \
	[ $$passed -gt 0 ] && [ $$failed -eq 0 ]
	touch $@

# Patched probe bench on release 1.0's RTL
# The gating run must fail on the loader's gate in the first idle stretch, and
# take the first beat of each load at the same edge as on the patched RTL,
# which shows that base_tready kept its timing.
ECO_FAULT_MESSAGE = ERROR gating: loader gate rose [0-9]+ times in the idle stretch after reset, expected none

eco-probe-fault: $(ECO_PROBE_DIR)/probe.done $(ECO_SYNTH_DIR)/rtl.done
	rm -rf $(ECO_PROBE_FAULT_DIR) && mkdir -p $(ECO_PROBE_FAULT_DIR)
	sed 's|^$(ECO_RTL_DIR)/|rtl/|' $(ECO_PROBE_DIR)/probe.f > $(ECO_PROBE_FAULT_DIR)/probe.f
	! cmp -s $(ECO_PROBE_DIR)/probe.f $(ECO_PROBE_FAULT_DIR)/probe.f
	$(call eco_compile,$(ECO_PROBE_FAULT_DIR),$(ECO_PROBE_FAULT_DIR)/probe.f,denc_probe_tb)
	! $(ECO_PROBE_FAULT_DIR)/obj/Vdenc_probe_tb +test=gating +period_ns=$(PERIOD_NS) > $(ECO_PROBE_FAULT_DIR)/run.log 2>&1
	grep -E '$(ECO_FAULT_MESSAGE)' $(ECO_PROBE_FAULT_DIR)/run.log
	grep '^gating: first beat ' $(ECO_PROBE_FAULT_DIR)/run.log > $(ECO_PROBE_FAULT_DIR)/first_beats_1_0.txt
	grep '^gating: first beat ' $(ECO_PROBE_DIR)/two_state.gating.log > $(ECO_PROBE_FAULT_DIR)/first_beats_1_1.txt
	test -s $(ECO_PROBE_FAULT_DIR)/first_beats_1_0.txt
	diff $(ECO_PROBE_FAULT_DIR)/first_beats_1_0.txt $(ECO_PROBE_FAULT_DIR)/first_beats_1_1.txt

# Landing check on the patched RTL: every port bench run and the probe's
# gating run, in Verilator only
eco-ci: $(ECO_BENCH_DIR)/compile.done $(ECO_PROBE_DIR)/compile.done
	rm -rf $(ECO_CI_DIR) && mkdir -p $(ECO_CI_DIR)
	grep '^+test=gating ' $(ECO_PROBE_DIR)/runs.txt > $(ECO_CI_DIR)/probe_runs.txt
	@passed=0; failed=0; \
	$(call eco_runs,eco-ci,$(ECO_CI_DIR),$(ECO_BENCH_DIR)/obj/V$$(cat $(ECO_BENCH_DIR)/top.txt),,,two_state,$(ECO_BENCH_DIR)/runs.txt); \
	$(call eco_runs,eco-ci,$(ECO_CI_DIR),$(ECO_PROBE_DIR)/obj/Vdenc_probe_tb,,,two_state,$(ECO_CI_DIR)/probe_runs.txt); \
	echo "eco-ci: $$passed passed, $$failed failed"; \
	[ $$passed -gt 0 ] && [ $$failed -eq 0 ]

# Faults that the patched probe bench's gating run must catch
# Each applies a bad-input edit from tests/cases to a copy of the patched
# loader and passes only when the run fails with the expected message.
ECO_PROBE_FAULTS = eco_gate_no_pipeline eco_gate_no_reset eco_gate_no_scan

FAULT_MESSAGE_eco_gate_no_pipeline = edges after a beat taken at edge
FAULT_MESSAGE_eco_gate_no_reset = ERROR gating: loader gate closed at edge
FAULT_MESSAGE_eco_gate_no_scan = ERROR gating: loader gate never rose in scan shift

.PHONY: eco-probe-faults $(addprefix eco-probe-fault-,$(ECO_PROBE_FAULTS))

define eco_probe_fault
eco-probe-fault-$(1): $(ECO_PROBE_DIR)/probe.f
	rm -rf $(ECO_PROBE_FAULT_DIR)/$(1) && mkdir -p $(ECO_PROBE_FAULT_DIR)/$(1)
	sed -f tests/cases/$(1).sed $(ECO_RTL_DIR)/denc_loader.v > $(ECO_PROBE_FAULT_DIR)/$(1)/denc_loader.v
	! cmp -s $(ECO_RTL_DIR)/denc_loader.v $(ECO_PROBE_FAULT_DIR)/$(1)/denc_loader.v
	sed 's|^$(ECO_RTL_DIR)/denc_loader\.v$$$$|$(ECO_PROBE_FAULT_DIR)/$(1)/denc_loader.v|' $(ECO_PROBE_DIR)/probe.f \
	    > $(ECO_PROBE_FAULT_DIR)/$(1)/probe.f
	grep -q '^$(ECO_PROBE_FAULT_DIR)/$(1)/denc_loader.v$$$$' $(ECO_PROBE_FAULT_DIR)/$(1)/probe.f
	$$(call eco_compile,$(ECO_PROBE_FAULT_DIR)/$(1),$(ECO_PROBE_FAULT_DIR)/$(1)/probe.f,denc_probe_tb)
	! $(ECO_PROBE_FAULT_DIR)/$(1)/obj/Vdenc_probe_tb +test=gating +period_ns=$(PERIOD_NS) \
	    > $(ECO_PROBE_FAULT_DIR)/$(1)/run.log 2>&1
	grep -F '$(FAULT_MESSAGE_$(1))' $(ECO_PROBE_FAULT_DIR)/$(1)/run.log
endef

$(foreach fault,$(ECO_PROBE_FAULTS),$(eval $(call eco_probe_fault,$(fault))))

eco-probe-faults:
	@passed=0; failed=0; \
	for fault in $(ECO_PROBE_FAULTS); do \
	    if $(MAKE) --no-print-directory eco-probe-fault-$$fault; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); echo "eco-probe-faults: $$fault not caught"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ECO_BENCHES = eco-bench eco-probe eco-probe-fault eco-probe-faults

# The ECO stage
# The loader gate's enable cone is taken from the patched RTL's netlist and
# copied into each revision's routed release 1.0 database, which is otherwise
# kept: no new placement of the rest, no new clock tree. The final stage then
# writes the database, DEF, netlist, GDS and parasitics as in release 1.0.
ECO_CONE = $(ECO_SYNTH_DIR)/loader_gate_cone.tsv
ECO_PIN = u_loader/u_clock_gate/u_icg/ENA
ECO_STAGE = ECO_START=$(3) ECO_CONE=$(ECO_CONE) ECO_PIN=$(ECO_PIN) \
    $(call LAYOUT_STAGE_IN,$(1),$(2)/$(notdir $(basename $(1))).log,$(2),$(ECO_SYNTH_DIR)/synth.v)

.PHONY: eco-cone eco-a eco-b eco-final

eco-cone: $(ECO_CONE)

$(ECO_CONE): $(ECO_SYNTH_DIR)/synth.v scripts/eco_cone.py
	python3 scripts/eco_cone.py --netlist $(ECO_SYNTH_DIR)/synth.v --pin $(ECO_PIN) \
	    --platform $(FLOW_HOME)/platforms/asap7 --out $@

# $(call eco_layout,folder,start folder)
define eco_layout
$(1)/eco.key: $(2)/final.odb $(ECO_CONE) FORCE
	$$(call content_key,$(call stage_scripts,flow/eco_change.tcl) $(FUNC_SDC) $(ECO_CONE) $(2)/final.odb $(2)/final.spef,$$(call ECO_STAGE,flow/eco_change.tcl,$(1),$(2)),$(LAYOUT_VERSION))

$(1)/eco.odb: $(1)/eco.key
	$$(call ECO_STAGE,flow/eco_change.tcl,$(1),$(2)) > /dev/null 2>&1 || { tail -30 $(1)/eco_change.log; exit 1; }
	cp $(2)/scan_chains.tsv $(2)/floorplan.def $(1)/
	cp $(ECO_SYNTH_DIR)/synth.v $(1)/synth.v

$(1)/final.key: $(1)/eco.odb FORCE
	$$(call content_key,$(call stage_scripts,flow/final.tcl) $(FUNC_SDC) $(1)/eco.odb,$$(call ECO_STAGE,flow/final.tcl,$(1),$(2)),$(LAYOUT_VERSION))

$(1)/final.odb: $(1)/final.key
	$$(call ECO_STAGE,flow/final.tcl,$(1),$(2)) > /dev/null 2>&1 || { tail -30 $(1)/final.log; exit 1; }
endef

$(eval $(call eco_layout,$(ECO_A),$(BUILD)))
$(eval $(call eco_layout,$(ECO_B),$(REVB)))

# The fault target runs the ECO stage on revision A with the core clock cut
# in a copy of the constraints, and passes only when the stage stops on it
ECO_STAGE_FAULT_DIR = $(ECO_SYNTH_DIR)/stage_fault

.PHONY: eco-stage-fault

eco-stage-fault: $(BUILD)/final.odb $(ECO_CONE)
	rm -rf $(ECO_STAGE_FAULT_DIR) && mkdir -p $(ECO_STAGE_FAULT_DIR)
	sed -f tests/cases/eco_clock_short.sed $(FUNC_SDC) > $(ECO_STAGE_FAULT_DIR)/denc_func.sdc
	! cmp -s $(FUNC_SDC) $(ECO_STAGE_FAULT_DIR)/denc_func.sdc
	! $(subst FUNC_SDC=$(FUNC_SDC),FUNC_SDC=$(ECO_STAGE_FAULT_DIR)/denc_func.sdc,\
	    $(call ECO_STAGE,flow/eco_change.tcl,$(ECO_STAGE_FAULT_DIR),$(BUILD))) > /dev/null 2>&1
	grep "eco: the change breaks .*setup at the slow corner" $(ECO_STAGE_FAULT_DIR)/eco_change.log

eco-a: $(ECO_A)/final.odb

eco-b: $(ECO_B)/final.odb

eco-final: eco-a eco-b

# Own checks of both ECO layouts: floorplan and scan targets, scan shift
# through every chain, control outputs after reset from an all-X start, clock
# insertion and skew, the SLVT share, and the views with their read-back.
# Floorplan and chains are release 1.0's, copied beside the ECO's layout.
ECO_CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --results $(1) --def $(1)/final.def --revision $(2)
ECO_SCAN_FLUSH = python3 scripts/scan_flush --chains $(1)/scan_chains.tsv --simulator '$(call GATE_SIM,{files},{top})' \
    $(1)/final.v --work $(1)/scan_flush --report $(1)/scan_flush.rpt

# $(call eco_checks,suffix,folder,revision)
define eco_checks
.PHONY: eco-check-floorplan-$(1) eco-scan-flush-$(1) eco-xcheck-$(1) eco-clock-check-$(1) eco-vt-share-$(1)

eco-check-floorplan-$(1): $(2)/final.odb
	$$(call ECO_CHECK_FLOORPLAN,$(2),$(3))

eco-scan-flush-$(1): $(2)/final.odb
	$$(call ECO_SCAN_FLUSH,$(2))

eco-xcheck-$(1): $(2)/final.odb
	$$(XCHECK) $(2)/final.v --work $(2)/xcheck --report $(2)/xcheck.rpt

eco-clock-check-$(1): $(2)/final.odb
	scripts/clock_tree_check $(2)/final.def --report $(2)/clock_tree.rpt

eco-vt-share-$(1): $(2)/final.odb
	scripts/vt_share $(2)/final.v > $(2)/vt_share.rpt; status=$$$$?; cat $(2)/vt_share.rpt; exit $$$$status
endef

$(eval $(call eco_checks,a,$(ECO_A),a))
$(eval $(call eco_checks,b,$(ECO_B),b))

# Revision B's ECO netlist against revision A's, register by register, and
# its kept pins against revision A's ECO layout
REVB_ECO_EQ_DIR = $(ECO_B)/equivalence

.PHONY: revb-eco-equivalence revb-eco-pins

revb-eco-equivalence: $(REVB_ECO_EQ_DIR)/passed

$(REVB_ECO_EQ_DIR)/equivalence.key: $(ECO_A)/final.odb $(ECO_B)/final.odb FORCE
	$(call content_key,$(ECO_A)/final.v $(ECO_B)/final.v $(EQ_PAIR_INPUTS),$(call EQ_PAIR_JOB,$(REVB_ECO_EQ_DIR)),$(EQUIVALENCE_VERSION))

$(REVB_ECO_EQ_DIR)/passed: $(REVB_ECO_EQ_DIR)/equivalence.key
	rm -rf $(REVB_ECO_EQ_DIR)/in && mkdir -p $(REVB_ECO_EQ_DIR)/in
	cp $(ECO_A)/final.v $(REVB_ECO_EQ_DIR)/in/golden.v
	cp $(ECO_B)/final.v $(REVB_ECO_EQ_DIR)/in/candidate.v
	$(call EQ_PAIR_JOB,$(REVB_ECO_EQ_DIR))
	$(call EQ_PAIR,$(REVB_ECO_EQ_DIR)) > $(REVB_ECO_EQ_DIR)/equivalence.out 2>&1 || { tail -5 $(REVB_ECO_EQ_DIR)/equivalence.out; exit 1; }
	@tail -1 $(REVB_ECO_EQ_DIR)/equivalence.out
	touch $@

revb-eco-pins: $(ECO_A)/final.odb $(ECO_B)/final.odb
	python3 scripts/check_revb_pins.py --reference $(ECO_A)/final.def --candidate $(ECO_B)/final.def \
	    --east-pins $(REVB)/east_pins.tsv

# The ECO abstracts' pins against the committed release 1.0 abstracts; the
# fault target moves one pin in a copy and passes only when the check fails
VIEWS_ECO_A = $(VIEWS_ROOT)/denc_eco
VIEWS_ECO_B = $(VIEWS_ROOT)/denc_revb_eco
ABSTRACT_PINS_FAULT_DIR = $(VIEWS_ROOT)/work/abstract_pins_fault

.PHONY: views-eco views-eco-a views-eco-b eco-abstract-pins eco-abstract-pins-fault

views-eco: views-eco-a views-eco-b

eco-abstract-pins:
	python3 scripts/check_abstract_pins.py --committed handoff/denc.lef --built $(VIEWS_ECO_A)/denc_eco.lef
	python3 scripts/check_abstract_pins.py --committed handoff/denc_revb.lef --built $(VIEWS_ECO_B)/denc_revb_eco.lef

eco-abstract-pins-fault:
	rm -rf $(ABSTRACT_PINS_FAULT_DIR) && mkdir -p $(ABSTRACT_PINS_FAULT_DIR)
	sed -f tests/cases/views_pin_moved.sed $(VIEWS_ECO_A)/denc_eco.lef > $(ABSTRACT_PINS_FAULT_DIR)/denc_eco.lef
	! python3 scripts/check_abstract_pins.py --committed handoff/denc.lef \
	    --built $(ABSTRACT_PINS_FAULT_DIR)/denc_eco.lef > $(ABSTRACT_PINS_FAULT_DIR)/check.out
	grep -q "^FAIL abstract pins: ops_tdata\[0\]: 'RECT 0 0 0.084 0.024 ;'" $(ABSTRACT_PINS_FAULT_DIR)/check.out

ECO_CHECKS = $(foreach revision,a b,$(addsuffix -$(revision),eco-check-floorplan eco-scan-flush eco-xcheck \
    eco-clock-check eco-vt-share)) revb-eco-equivalence revb-eco-pins views-eco eco-abstract-pins eco-abstract-pins-fault \
    eco-stage-fault

# Idle power of both revisions before and after the ECO: sign-off's power
# check alone, on the workload run's idle window, then the comparison
IDLE_CONFIGS = denc denc_revb denc_eco denc_revb_eco

.PHONY: idle-power eco-signoff

idle-power: $(BUILD)/final.odb $(REVB)/final.odb $(ECO_A)/final.odb $(ECO_B)/final.odb
	@mkdir -p build/signoff; failed=0; for config in $(IDLE_CONFIGS); do \
	    signoff run signoff/$${config}_idle.toml --only power -j $(THREADS) --out build/signoff/$${config}_idle \
	        > build/signoff/$${config}_idle.log 2>&1 || failed=$$((failed + 1)); \
	    tail -n 3 build/signoff/$${config}_idle.log; \
	done; \
	python3 scripts/idle_power --report build/signoff/idle_power.rpt \
	    --pair A build/signoff/denc_idle build/signoff/denc_eco_idle \
	    --pair B build/signoff/denc_revb_idle build/signoff/denc_revb_eco_idle || failed=$$((failed + 1)); \
	[ $$failed -eq 0 ]

# The whole sign-off run of both ECO layouts, their own checks, the benches
# on the patched RTL and the idle power, each run even when one before it
# fails
eco-signoff: $(ECO_A)/final.odb $(ECO_B)/final.odb
	@failed=0; \
	for config in denc_eco denc_revb_eco; do \
	    signoff run signoff/$$config.toml -j $(THREADS) --out build/signoff/$$config $(SIGNOFF_FLAGS) \
	        || failed=$$((failed + 1)); \
	done; \
	for step in $(ECO_CHECKS) $(ECO_BENCHES) idle-power; do \
	    $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "eco-signoff: $$step failed"; }; \
	done; \
	echo "eco-signoff: $$failed failed"; \
	[ $$failed -eq 0 ]

# Pictures for runs/: revision A placed, release 2.0's routed layout of
# revisions A and B, and revision C's routed layout. Revision A's routed
# picture is the README's, so it and revision C's are drawn small, with the
# placement density in place of the cells.
PICTURES_DIR = build/pictures
DRAW = QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash flow/picture.tcl

.PHONY: pictures

pictures: $(G9)/final.odb $(G9B)/final.odb
	mkdir -p $(PICTURES_DIR)
	RESULTS_DIR=$(G9) STAGE=place PICTURE=$(PICTURES_DIR)/place.png $(DRAW) > $(PICTURES_DIR)/place.log 2>&1
	RESULTS_DIR=$(G9) STAGE=final PICTURE=$(PICTURES_DIR)/final.png PICTURE_WIDTH=560 DENSITY_GRID=2 $(DRAW) \
	    > $(PICTURES_DIR)/final.log 2>&1
	RESULTS_DIR=$(G9B) STAGE=final PICTURE=$(PICTURES_DIR)/final_revb.png $(DRAW) > $(PICTURES_DIR)/final_revb.log 2>&1
	RESULTS_DIR=$(R3) STAGE=final PICTURE=$(PICTURES_DIR)/final_revc.png PICTURE_WIDTH=560 DENSITY_GRID=2 $(DRAW) \
	    > $(PICTURES_DIR)/final_revc.log 2>&1
	ls -l $(PICTURES_DIR)/*.png

# Release 2.0: the 900 MHz grade of both revisions
# Release 1.1's function (the patched RTL of $(ECO_RTL_DIR)) synthesized and
# laid out anew at the 900 MHz constraints, in release 1.0's die and with
# release 1.0's pins, by the same stage scripts, which take the grade's
# settings from the environment. Each revision has its own folder.
comma := ,
G9_SDC = constraints/denc_func_900.sdc
# Synthesis reads the grade's constraints and a margin file of its own
G9_SYNTH_SDC = $(G9_SDC),constraints/denc_synth_900.sdc
# Release 1.0's die and pins, read from release 1.0's floorplan
G9_PINS = $(BUILD)/pins.tsv

# Settings by stage
G9_SET_floorplan = DIE_WIDTH=282.96 DIE_HEIGHT=176.85 PINS_FROM=$(G9_PINS)
G9_SET_place = SPARE_CELLS=1
G9_SET_cts = MACRO_CLOCK_EARLY=1
G9_SET_eco = ECO_HOLD_MARGIN=8
G9_STAGE = $(G9_SET_$(2)) $(call LAYOUT_STAGE_GRADE,$(1),$(G9)/$(2).log,$(G9),$(G9)/synth.v,$(G9_SDC))

.PHONY: synth-900 floorplan-900 place-900 cts-900 route-900 eco-900 final-900

synth-900: $(G9)/synth.v

$(G9)/synth.key: $(ECO_SYNTH_DIR)/rtl.done FORCE
	$(call content_key,$(ECO_RTL) $(subst $(comma), ,$(G9_SYNTH_SDC)) tools/synth.tcl,$(call SYNTHESIZE_GRADE,$(G9),$(ECO_RTL),$(G9_SYNTH_SDC)),$(SYNTHESIS_VERSION))

$(G9)/synth.v: $(G9)/synth.key
	$(call SYNTHESIZE_GRADE,$(G9),$(ECO_RTL),$(G9_SYNTH_SDC)) > $(G9)/synth.log 2>&1 || { tail -30 $(G9)/synth.log; exit 1; }
	@grep "FLOW-04[0-9]" $(G9)/synth.log
	@cat $(G9)/synth_figures.txt

# $(call g9_stage,stage,script,database read,more inputs)
define g9_stage
$(G9)/$(1).key: $(3) $(4) FORCE
	$$(call content_key,$(call stage_scripts,$(2)) $(G9_SDC) $(3) $(4),$$(call G9_STAGE,$(2),$(1)),$(LAYOUT_VERSION))

$(G9)/$(1).odb: $(G9)/$(1).key
	$$(call G9_STAGE,$(2),$(1)) > /dev/null 2>&1 || { tail -30 $(G9)/$(1).log; exit 1; }
endef

$(eval $(call g9_stage,floorplan,flow/floorplan.tcl,$(G9)/synth.v,$(G9_PINS)))
$(eval $(call g9_stage,scan,flow/scan_insert.tcl,$(G9)/floorplan.odb))
$(eval $(call g9_stage,place,flow/place.tcl,$(G9)/scan.odb))
$(eval $(call g9_stage,cts,flow/cts.tcl,$(G9)/place.odb))
$(eval $(call g9_stage,route,flow/route.tcl,$(G9)/cts.odb))
$(eval $(call g9_stage,eco,flow/eco.tcl,$(G9)/route.odb))
$(eval $(call g9_stage,final,flow/final.tcl,$(G9)/eco.odb))

$(G9_PINS): $(BUILD)/floorplan.odb

floorplan-900: $(G9)/floorplan.odb

place-900: $(G9)/place.odb

cts-900: $(G9)/cts.odb

route-900: $(G9)/route.odb

eco-900: $(G9)/eco.odb

final-900: $(G9)/final.odb

# Revision B of the grade: revision A's final netlist of the grade in
# revision B's outline, by revision B's scripts, as in release 1.0
G9B_FROM_A = $(G9)/final.v $(G9)/pins.tsv $(G9)/floorplan.def $(G9)/scan_chains.tsv $(G9)/synth.v
G9B_STAGE = REVISION_A=$(G9) $(G9_SET_$(2:floorplan=)) \
    $(call LAYOUT_STAGE_GRADE,$(1),$(G9B)/$(2).log,$(G9B),$(G9)/final.v,$(G9_SDC))

.PHONY: revb-floorplan-900 revb-place-900 revb-cts-900 revb-route-900 revb-eco-900 revb-final-900

# $(call g9b_stage,stage,script,database read,key inputs,after)
define g9b_stage
$(G9B)/$(1).key: $(3) FORCE
	$$(call content_key,$(call stage_scripts,$(2)) $(G9_SDC) $(4),$$(call G9B_STAGE,$(2),$(1)),$(LAYOUT_VERSION))

$(G9B)/$(1).odb: $(G9B)/$(1).key
	$$(call G9B_STAGE,$(2),$(1)) > /dev/null 2>&1 || { tail -30 $(G9B)/$(1).log; exit 1; }
	$(5)
endef

$(eval $(call g9b_stage,floorplan,flow/revb_floorplan.tcl,$(G9)/final.odb,$(G9B_FROM_A),cp $(G9)/synth.v $(G9)/scan_chains.tsv $(G9B)/))
$(eval $(call g9b_stage,place,flow/revb_place.tcl,$(G9B)/floorplan.odb,$(G9B)/floorplan.odb))
$(eval $(call g9b_stage,cts,flow/cts.tcl,$(G9B)/place.odb,$(G9B)/place.odb))
$(eval $(call g9b_stage,route,flow/route.tcl,$(G9B)/cts.odb,$(G9B)/cts.odb))
$(eval $(call g9b_stage,eco,flow/eco.tcl,$(G9B)/route.odb,$(G9B)/route.odb))
$(eval $(call g9b_stage,final,flow/final.tcl,$(G9B)/eco.odb,$(G9B)/eco.odb))

revb-floorplan-900: $(G9B)/floorplan.odb

revb-place-900: $(G9B)/place.odb

revb-cts-900: $(G9B)/cts.odb

revb-route-900: $(G9B)/route.odb

revb-eco-900: $(G9B)/eco.odb

revb-final-900: $(G9B)/final.odb

# Equivalence of the grade's placed netlist with release 1.1's RTL
G9_EQ_DIR = $(G9)/equivalence

.PHONY: equivalence-900

equivalence-900: $(G9_EQ_DIR)/passed

$(G9_EQ_DIR)/equivalence.key: $(G9)/place.odb FORCE
	$(call content_key,$(G9)/place.v $(G9)/synth.v $(ECO_RTL) $(EQ_INPUTS),$(call REFERENCE_IN,$(G9_EQ_DIR),$(ECO_RTL)),$(SYNTHESIS_VERSION); $(EQUIVALENCE_VERSION))

$(G9_EQ_DIR)/passed: $(G9_EQ_DIR)/equivalence.key
	rm -rf $(G9_EQ_DIR)/in && mkdir -p $(G9_EQ_DIR)/in
	$(call REFERENCE_IN,$(G9_EQ_DIR),$(ECO_RTL)) > $(G9_EQ_DIR)/reference.log 2>&1 || { tail -30 $(G9_EQ_DIR)/reference.log; exit 1; }
	$(call EQ_NETLIST_IN,$(G9_EQ_DIR),$(G9)/place.v)
	cp -r $(G9)/synth_stages $(G9_EQ_DIR)/in/stages
	$(call EQ_JOB_IN,$(G9_EQ_DIR))
	$(call EQUIVALENCE_IN,$(G9_EQ_DIR)) > $(G9_EQ_DIR)/equivalence.out 2>&1 || { tail -5 $(G9_EQ_DIR)/equivalence.out; exit 1; }
	@tail -1 $(G9_EQ_DIR)/equivalence.out
	touch $@

# Sign-off's function checks of release 2.0, which runs release 1.1's RTL and
# bench at the grade's period
.PHONY: ci-signoff-900

ci-signoff-900: $(ECO_SYNTH_DIR)/rtl.done
	signoff run signoff/denc_900.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/ci_900

# Own checks of both layouts of the grade: floorplan and scan targets with
# release 1.0's die and pins kept and every spare cell in place, scan shift
# through every chain, control outputs after reset from an all-X start, clock
# insertion and skew, the SLVT share, revision B against revision A, and the
# abstracts' pins against the committed ones
G9_SPARES = 476

# $(call g9_checks,revision,folder,release 1.0 layout)
define g9_checks
.PHONY: check-floorplan-900-$(1) scan-flush-900-$(1) xcheck-900-$(1) clock-check-900-$(1) vt-share-900-$(1)

check-floorplan-900-$(1): $(2)/final.odb
	python3 scripts/check_floorplan.py --results $(2) --def $(2)/final.def --revision $(1) \
	    --kept $(3)/final.def --spares $(G9_SPARES)

scan-flush-900-$(1): $(2)/final.odb
	$$(call ECO_SCAN_FLUSH,$(2))

xcheck-900-$(1): $(2)/final.odb
	$$(XCHECK) $(2)/final.v --work $(2)/xcheck --report $(2)/xcheck.rpt

clock-check-900-$(1): $(2)/final.odb
	FUNC_SDC=$(G9_SDC) scripts/clock_tree_check $(2)/final.def --report $(2)/clock_tree.rpt

vt-share-900-$(1): $(2)/final.odb
	scripts/vt_share $(2)/final.v > $(2)/vt_share.rpt; status=$$$$?; cat $(2)/vt_share.rpt; exit $$$$status
endef

$(eval $(call g9_checks,a,$(G9),$(BUILD)))
$(eval $(call g9_checks,b,$(G9B),$(REVB)))

G9B_EQ_DIR = $(G9B)/equivalence
VIEWS_900_A = $(VIEWS_ROOT)/denc_900
VIEWS_900_B = $(VIEWS_ROOT)/denc_900_revb

.PHONY: revb-equivalence-900 revb-pins-900 views-900 abstract-pins-900 east-pins-900

revb-equivalence-900: $(G9B_EQ_DIR)/passed

$(G9B_EQ_DIR)/equivalence.key: $(G9B)/final.odb FORCE
	$(call content_key,$(G9)/final.v $(G9B)/final.v $(EQ_PAIR_INPUTS),$(call EQ_PAIR_JOB,$(G9B_EQ_DIR)),$(EQUIVALENCE_VERSION))

$(G9B_EQ_DIR)/passed: $(G9B_EQ_DIR)/equivalence.key
	rm -rf $(G9B_EQ_DIR)/in && mkdir -p $(G9B_EQ_DIR)/in
	cp $(G9)/final.v $(G9B_EQ_DIR)/in/golden.v
	cp $(G9B)/final.v $(G9B_EQ_DIR)/in/candidate.v
	$(call EQ_PAIR_JOB,$(G9B_EQ_DIR))
	$(call EQ_PAIR,$(G9B_EQ_DIR)) > $(G9B_EQ_DIR)/equivalence.out 2>&1 || { tail -5 $(G9B_EQ_DIR)/equivalence.out; exit 1; }
	@tail -1 $(G9B_EQ_DIR)/equivalence.out
	touch $@

revb-pins-900: $(G9)/final.odb $(G9B)/final.odb
	python3 scripts/check_revb_pins.py --reference $(G9)/final.def --candidate $(G9B)/final.def \
	    --east-pins $(G9B)/east_pins.tsv

# The grade's views, by the views recipe above, from its own constraints
views-900: views-900-a views-900-b

views-900-a: VIEW_NAME = denc_900
views-900-a: VIEW_LAYOUT = $(G9)
views-900-a: private FUNC_SDC = $(G9_SDC)
views-900-a: private VIEW_SETTINGS = VIEW_PERIOD=1111
views-900-a: $(G9)/final.odb

views-900-b: VIEW_NAME = denc_900_revb
views-900-b: VIEW_LAYOUT = $(G9B)
views-900-b: VIEW_EAST_PINS = $(VIEWS_ROOT)/denc_900_revb/denc_900_revb_east_pins.tsv
views-900-b: private FUNC_SDC = $(G9_SDC)
views-900-b: private VIEW_SETTINGS = VIEW_PERIOD=1111
views-900-b: $(G9B)/final.odb

# Both abstracts' pins equal the committed ones exactly, and revision B's
# east pin order equals the committed file, its generated first line aside
abstract-pins-900:
	python3 scripts/check_abstract_pins.py --committed handoff/denc.lef --built $(VIEWS_900_A)/denc_900.lef
	python3 scripts/check_abstract_pins.py --committed handoff/denc_revb.lef --built $(VIEWS_900_B)/denc_900_revb.lef

east-pins-900:
	test -s $(VIEWS_900_B)/denc_900_revb_east_pins.tsv
	sed 1d handoff/denc_revb_east_pins.tsv > $(VIEWS_ROOT)/work/east_pins_committed.tsv
	sed 1d $(VIEWS_900_B)/denc_900_revb_east_pins.tsv > $(VIEWS_ROOT)/work/east_pins_900.tsv
	diff $(VIEWS_ROOT)/work/east_pins_committed.tsv $(VIEWS_ROOT)/work/east_pins_900.tsv

# Workload and idle power of the grade beside release 1.1's: sign-off's power
# check alone on the workload run's idle window, then the comparison
.PHONY: idle-power-900 signoff-900

idle-power-900: $(G9)/final.odb $(G9B)/final.odb
	@mkdir -p build/signoff; failed=0; for config in denc_900 denc_900_revb; do \
	    signoff run signoff/$${config}_idle.toml --only power -j $(THREADS) --out build/signoff/$${config}_idle \
	        > build/signoff/$${config}_idle.log 2>&1 || failed=$$((failed + 1)); \
	    tail -n 3 build/signoff/$${config}_idle.log; \
	done; \
	python3 scripts/idle_power --report build/signoff/idle_power_900.rpt --labels "release 1.1" "2.0" --record-only \
	    --pair A build/signoff/denc_eco_idle build/signoff/denc_900_idle \
	    --pair B build/signoff/denc_revb_eco_idle build/signoff/denc_900_revb_idle || failed=$$((failed + 1)); \
	[ $$failed -eq 0 ]

# The whole sign-off run of both layouts of the grade and their own checks,
# each run even when one before it fails
G9_CHECKS = $(foreach revision,a b,$(addsuffix -$(revision),check-floorplan-900 scan-flush-900 xcheck-900 \
    clock-check-900 vt-share-900)) equivalence-900 revb-equivalence-900 revb-pins-900 views-900 abstract-pins-900 \
    east-pins-900 idle-power-900

signoff-900: $(G9)/final.odb $(G9B)/final.odb
	@failed=0; \
	for config in denc_900 denc_900_revb; do \
	    signoff run signoff/$$config.toml -j $(THREADS) --out build/signoff/$$config $(SIGNOFF_FLAGS) \
	        || failed=$$((failed + 1)); \
	done; \
	for step in $(G9_CHECKS); do \
	    $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "signoff-900: $$step failed"; }; \
	done; \
	echo "signoff-900: $$failed failed"; \
	[ $$failed -eq 0 ]

# Landing checks of the grade on its placed layout: the early sign-off run,
# and the floorplan and scan targets with release 1.0's die and pins kept and
# every spare cell in place
.PHONY: early-900 check-floorplan-place-900

early-900: $(G9)/place.odb
	signoff run signoff/denc_900.toml --early $(G9)/place.def -j $(THREADS) --out build/signoff/denc_900.early

check-floorplan-place-900: $(G9)/place.odb
	python3 scripts/check_floorplan.py --results $(G9) --revision a --kept $(BUILD)/place.def --spares $(G9_SPARES)

# The fault target moves one pin and drops one spare cell in a copy of the
# grade's placed DEF, and passes only when the check fails on both
FLOORPLAN_900_FAULT_DIR = $(G9)/check_floorplan_fault

.PHONY: check-floorplan-900-fault

check-floorplan-900-fault: $(G9)/place.odb
	mkdir -p $(FLOORPLAN_900_FAULT_DIR)
	sed -f tests/cases/place_pin_west.sed -f tests/cases/spare_removed.sed $(G9)/place.def \
	    > $(FLOORPLAN_900_FAULT_DIR)/place.def
	! python3 scripts/check_floorplan.py --results $(G9) --def $(FLOORPLAN_900_FAULT_DIR)/place.def --revision a \
	    --kept $(BUILD)/place.def --spares $(G9_SPARES) > $(FLOORPLAN_900_FAULT_DIR)/check.out
	grep -q '^FAIL kept pins: .*ops_tdata\[0\] is' $(FLOORPLAN_900_FAULT_DIR)/check.out
	grep -q '^FAIL spare cells: [0-9]* spare cells, $(G9_SPARES) expected' $(FLOORPLAN_900_FAULT_DIR)/check.out

# Release 2.1: the stop after a framing error and the revision field, in
# metal alone on release 2.0's routed layouts
# The RTL is release 1.1's with a second patch; it is synthesized at the
# grade's constraints for the equivalence check and for sign-off, but nothing
# of that synthesis is laid out. Each revision's change wires spare cells of
# its delivered layout by its own gate list.
R21 = build/release21
R21_PATCHES = $(sort $(wildcard eco/release21/*.patch))
R21_RTL_DIR = $(R21)/rtl
R21_RTL = $(patsubst rtl/%,$(R21_RTL_DIR)/%,$(RTL))
M21 = build/denc_900_eco
M21B = build/denc_900_revb_eco

.PHONY: rtl-21 synth-21

rtl-21: $(R21)/rtl.done

$(R21)/rtl.key: FORCE
	$(call content_key,$(RTL) $(wildcard rtl/sim/*.v) $(ECO_PATCHES) $(R21_PATCHES),)

$(R21)/rtl.done: $(R21)/rtl.key
	@test -n "$(R21_PATCHES)"
	rm -rf $(R21_RTL_DIR) && mkdir -p $(R21_RTL_DIR)
	cp -r rtl/. $(R21_RTL_DIR)/
	@for patch in $(ECO_PATCHES) $(R21_PATCHES); do \
	    echo "rtl-21: $$patch"; \
	    patch -d $(R21_RTL_DIR) -p2 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

synth-21: $(R21)/synth.v

$(R21)/synth.key: $(R21)/rtl.done FORCE
	$(call content_key,$(R21_RTL) $(subst $(comma), ,$(G9_SYNTH_SDC)) tools/synth.tcl,$(call SYNTHESIZE_GRADE,$(R21),$(R21_RTL),$(G9_SYNTH_SDC)),$(SYNTHESIS_VERSION))

$(R21)/synth.v: $(R21)/synth.key
	$(call SYNTHESIZE_GRADE,$(R21),$(R21_RTL),$(G9_SYNTH_SDC)) > $(R21)/synth.log 2>&1 || { tail -30 $(R21)/synth.log; exit 1; }
	@cat $(R21)/synth_figures.txt

# Release 2.1's benches: the locked port bench and probe bench with the
# release's patches, applied to copies in $(R21_TB_DIR); the locked benches
# stay as they are for releases 1.0 to 2.0. The probe bench takes release
# 1.1's patch first.
R21_TB_DIR = $(R21)/tb
R21_TB_PATCHES = $(sort $(wildcard eco/release21/tb/*.patch))

.PHONY: tb-21

tb-21: $(R21)/tb.done

$(R21)/tb.key: FORCE
	$(call content_key,tb/denc_tb.sv tb/denc_tb_lite.sv tb/denc_probe_tb.sv $(ECO_TB_PATCHES) $(R21_TB_PATCHES),)

$(R21)/tb.done: $(R21)/tb.key
	@test -n "$(R21_TB_PATCHES)"
	rm -rf $(R21_TB_DIR) && mkdir -p $(R21_TB_DIR)
	cp tb/denc_tb.sv tb/denc_tb_lite.sv tb/denc_probe_tb.sv $(R21_TB_DIR)/
	@for patch in $(ECO_TB_PATCHES) $(R21_TB_PATCHES); do \
	    echo "tb-21: $$patch"; \
	    patch -d $(R21_TB_DIR) -p2 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

# Patched port bench on release 2.1's RTL, in Verilator and in four states,
# from the release's design description; and the patched probe bench
R21_BENCH_DIR = $(R21)/bench
R21_PROBE_DIR = $(R21)/probe

.PHONY: bench-21 probe-21

bench-21: $(R21_BENCH_DIR)/bench.done

$(R21_BENCH_DIR)/inputs.txt: $(R21)/rtl.done $(R21)/tb.done FORCE
	@mkdir -p $(R21_BENCH_DIR)
	@python3 -c "$$BENCH_LISTS" $(R21_BENCH_DIR) design_900_eco.json

$(R21_BENCH_DIR)/bench.key: $(R21_BENCH_DIR)/inputs.txt $(BUILD)/cases.done FORCE
	$(call content_key,$$(find $$(cat $<) -type f),THREADS=$(THREADS),verilator --version; $(FOUR_STATE_VERSION))

$(R21_BENCH_DIR)/compile.done: $(R21_BENCH_DIR)/bench.key
	$(call eco_compile,$(R21_BENCH_DIR),$(R21_BENCH_DIR)/bench.f,$$(cat $(R21_BENCH_DIR)/top.txt))
	touch $@

$(R21_BENCH_DIR)/bench.done: $(R21_BENCH_DIR)/compile.done
	rm -f $(R21_BENCH_DIR)/*_state.*.log
	@passed=0; failed=0; top=$$(cat $(R21_BENCH_DIR)/top.txt); \
	$(call eco_runs,bench-21,$(R21_BENCH_DIR),$(R21_BENCH_DIR)/obj/V$$top,$(R21_BENCH_DIR)/bench.f,$$top,two_state four_state,$(R21_BENCH_DIR)/runs.txt); \
	echo "bench-21: $$passed passed, $$failed failed"; \
	[ $$passed -gt 0 ] && [ $$failed -eq 0 ]
	touch $@

probe-21: $(R21_PROBE_DIR)/probe.done

$(R21_PROBE_DIR)/probe.f: $(R21_BENCH_DIR)/inputs.txt
	@mkdir -p $(R21_PROBE_DIR)
	@{ grep -v '/denc_tb\.sv$$' $(R21_BENCH_DIR)/bench.f; echo $(R21_TB_DIR)/denc_probe_tb.sv; } > $@
	@printf '+test=%s +period_ns=1.111\n' $(PROBE_RUNS) > $(R21_PROBE_DIR)/runs.txt

$(R21_PROBE_DIR)/compile.done: $(R21_PROBE_DIR)/probe.f
	$(call eco_compile,$(R21_PROBE_DIR),$(R21_PROBE_DIR)/probe.f,denc_probe_tb)
	touch $@

$(R21_PROBE_DIR)/probe.done: $(R21_PROBE_DIR)/compile.done
	rm -f $(R21_PROBE_DIR)/*_state.*.log
	@passed=0; failed=0; \
	$(call eco_runs,probe-21,$(R21_PROBE_DIR),$(R21_PROBE_DIR)/obj/Vdenc_probe_tb,$(R21_PROBE_DIR)/probe.f,denc_probe_tb,two_state four_state,$(R21_PROBE_DIR)/runs.txt); \
	echo "probe-21: $$passed passed, $$failed failed"; \
	[ $$passed -gt 0 ] && [ $$failed -eq 0 ]
	touch $@

# For CI: the patched benches on release 2.1's RTL in Verilator alone, and
# sign-off's function checks of that RTL
.PHONY: ci-bench-21 ci-signoff-21

ci-bench-21: $(R21_BENCH_DIR)/compile.done $(R21_PROBE_DIR)/compile.done
	@passed=0; failed=0; top=$$(cat $(R21_BENCH_DIR)/top.txt); \
	$(call eco_runs,ci-bench-21,$(R21_BENCH_DIR),$(R21_BENCH_DIR)/obj/V$$top,,,two_state,$(R21_BENCH_DIR)/runs.txt); \
	$(call eco_runs,ci-bench-21,$(R21_PROBE_DIR),$(R21_PROBE_DIR)/obj/Vdenc_probe_tb,,,two_state,$(R21_PROBE_DIR)/runs.txt); \
	echo "ci-bench-21: $$passed passed, $$failed failed"; \
	[ $$passed -gt 0 ] && [ $$failed -eq 0 ]

ci-signoff-21: $(R21)/rtl.done $(R21)/tb.done
	signoff run signoff/denc_900_eco.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/ci_21

# Faults that the patched port bench's stop and revision runs must catch
# Each applies a bad-input edit from tests/cases to a copy of release 2.1's
# register block, compiles the bench on that copy, and passes only when the
# one run that holds the broken rule fails in two states with the expected
# message. Each fault takes a whole compile of about nine minutes, nearly all
# of it in the one C++ file that holds the bench's main process.
R21_FAULT_DIR = $(R21)/faults
R21_FAULTS = start_ignores_target w1c_bits_shifted revision_without_accept release_on_one_bit
R21_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("design_900_eco.json"))["clocks"][0]["period_ns"])')

FAULT_RUN_start_ignores_target = +test=stop_target_first
FAULT_MESSAGE_start_ignores_target = ERROR target_framing at beat 0: base_tready high on edge
FAULT_RUN_w1c_bits_shifted = +test=stop_base_first
FAULT_MESSAGE_w1c_bits_shifted = ERROR base_framing at beat 0, W1C: slot 1 did not start
FAULT_RUN_revision_without_accept = +test=revision
FAULT_MESSAGE_revision_without_accept = ERROR revision, CONFIG offered while a JOBS response waits: register 0x10 reads 0x00002101, expected 0x00000001
FAULT_RUN_release_on_one_bit = +test=stop_both
FAULT_MESSAGE_release_on_one_bit = ERROR stop_both: base_tready high on edge

.PHONY: faults-21 $(addprefix fault-21-,$(R21_FAULTS))

define r21_fault
fault-21-$(1): $(R21_BENCH_DIR)/inputs.txt $(BUILD)/cases.done
	rm -rf $(R21_FAULT_DIR)/$(1) && mkdir -p $(R21_FAULT_DIR)/$(1)
	cp -r $(R21_RTL_DIR) $(R21_FAULT_DIR)/$(1)/rtl
	sed -f tests/cases/$(1).sed $(R21_RTL_DIR)/denc_regs.v > $(R21_FAULT_DIR)/$(1)/rtl/denc_regs.v
	! cmp -s $(R21_RTL_DIR)/denc_regs.v $(R21_FAULT_DIR)/$(1)/rtl/denc_regs.v
	sed 's|^$(R21_RTL_DIR)/|$(R21_FAULT_DIR)/$(1)/rtl/|' $(R21_BENCH_DIR)/bench.f > $(R21_FAULT_DIR)/$(1)/bench.f
	grep -q '^$(R21_FAULT_DIR)/$(1)/rtl/denc_regs\.v$$$$' $(R21_FAULT_DIR)/$(1)/bench.f
	$$(call eco_compile,$(R21_FAULT_DIR)/$(1),$(R21_FAULT_DIR)/$(1)/bench.f,denc_tb)
	! $(R21_FAULT_DIR)/$(1)/obj/Vdenc_tb $(FAULT_RUN_$(1)) +period_ns=$$(R21_PERIOD_NS) \
	    > $(R21_FAULT_DIR)/$(1)/run.log 2>&1
	grep -F '$(FAULT_MESSAGE_$(1))' $(R21_FAULT_DIR)/$(1)/run.log
endef

$(foreach fault,$(R21_FAULTS),$(eval $(call r21_fault,$(fault))))

# The four run side by side, since each compile spends nearly all its time
# on one file; the file list they share is made first.
faults-21:
	@$(MAKE) --no-print-directory $(R21_BENCH_DIR)/inputs.txt $(BUILD)/cases.done
	@mkdir -p $(R21_FAULT_DIR) && rm -f $(R21_FAULT_DIR)/*.status; \
	for fault in $(R21_FAULTS); do \
	    { $(MAKE) --no-print-directory --assume-old=$(R21_BENCH_DIR)/inputs.txt --assume-old=$(BUILD)/cases.done \
	        fault-21-$$fault > $(R21_FAULT_DIR)/$$fault.log 2>&1; echo $$? > $(R21_FAULT_DIR)/$$fault.status; } & \
	done; \
	wait; \
	passed=0; failed=0; \
	for fault in $(R21_FAULTS); do \
	    if [ "$$(cat $(R21_FAULT_DIR)/$$fault.status 2>/dev/null)" = 0 ]; then \
	        passed=$$((passed + 1)); echo "faults-21: $$fault caught"; \
	    else \
	        failed=$$((failed + 1)); echo "faults-21: $$fault not caught"; tail -n 20 $(R21_FAULT_DIR)/$$fault.log; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The change's steps on one revision, each keyed by its inputs' content:
# the start's base against the committed digest, the edit, the equivalence
# of the edited netlist with the resynthesized RTL, the scratch design with
# every other net held, the route of the touched nets, the splice into the
# start, and the final views and checks. The final step's inputs exist only
# once the equivalence has passed, so a change that is not equivalent writes
# no result.
# $(call metal_change,folder,start folder,gate list,digest,label)
# $(call METAL_STAGE,folder,step,script)
METAL_STAGE = $(call LAYOUT_STAGE_GRADE,$(3),$(1)/$(2).log,$(1),$(1)/edit.v,$(G9_SDC))
TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
# New wire stays below M5 within 15 um of the spares, so that M5 to M9 keep
# release 2.0's masks
METAL_CLOSED_LAYERS = M5,M6,M7

define metal_change
.PHONY: metal-$(5) metal-equivalence-$(5)

metal-$(5): $(1)/final.odb

$(1)/base.ok: $(2)/final.odb eco/release21/$(4) scripts/base_cells.py
	@mkdir -p $(1)
	rm -f $(1)/base.ok
	python3 scripts/base_cells.py --def $(2)/final.def --check eco/release21/$(4)
	touch $$@

$(1)/edit.key: $(1)/base.ok FORCE
	$$(call content_key,flow/metal_edit.tcl flow/platform.tcl $(2)/final.def $(3),$$(call METAL_STAGE,$(1),edit,flow/metal_edit.tcl),$(LAYOUT_VERSION))

$(1)/edit.v: $(1)/edit.key
	rm -f $(1)/final.* $(1)/spliced.def $(1)/routed.def $(1)/scratch.def
	METAL_START=$(2)/final.def METAL_CHANGE=$(3) $$(call METAL_STAGE,$(1),edit,flow/metal_edit.tcl) > /dev/null 2>&1 \
	    || { tail -30 $(1)/edit.log; exit 1; }
	@grep "^metal:" $(1)/edit.log

metal-equivalence-$(5): $(1)/equivalence/passed

$(1)/equivalence/equivalence.key: $(1)/edit.v $(R21)/synth.v FORCE
	$$(call content_key,$(1)/edit.v $(R21)/synth.v $(EQ_INPUTS) $(EQ_PAIR_INPUTS),,$(EQUIVALENCE_VERSION))

$(1)/equivalence/passed: $(1)/equivalence/equivalence.key
	rm -rf $(1)/equivalence/in $(1)/equivalence/golden $(1)/equivalence/candidate $(1)/equivalence/passed
	mkdir -p $(1)/equivalence/in $(1)/equivalence/golden/in $(1)/equivalence/candidate/in
	$$(call EQ_NETLIST_IN,$(1)/equivalence/golden,$(R21)/synth.v)
	$$(call EQ_NETLIST_IN,$(1)/equivalence/candidate,$(1)/edit.v)
	cp $(1)/equivalence/golden/in/net.v $(1)/equivalence/in/golden.v
	cp $(1)/equivalence/candidate/in/net.v $(1)/equivalence/in/candidate.v
	$$(call EQ_PAIR_JOB,$(1)/equivalence)
	$$(call EQ_PAIR,$(1)/equivalence) > $(1)/equivalence/equivalence.out 2>&1 \
	    || { tail -5 $(1)/equivalence/equivalence.out; echo "metal: the edited netlist is not equivalent to the resynthesized RTL; no result is written"; exit 1; }
	@tail -1 $(1)/equivalence/equivalence.out
	touch $$@

$(1)/scratch.def: $(1)/equivalence/passed scripts/hold_nets.py
	python3 scripts/hold_nets.py --def $(1)/edit.def --touched $(1)/touched.txt --detached $(1)/detached.tsv \
	    --tech-lef $(TECH_LEF) $(addprefix --cell-lef ,$(CELL_LEFS)) \
	    --closed-layers $(METAL_CLOSED_LAYERS) --spares-used $(1)/spares_used.tsv --output $$@

$(1)/routed.def: $(1)/scratch.def flow/metal_route.tcl
	$$(call METAL_STAGE,$(1),route,flow/metal_route.tcl) > /dev/null 2>&1 || { tail -30 $(1)/route.log; exit 1; }

$(1)/spliced.def: $(1)/routed.def scripts/splice_nets.py
	python3 scripts/splice_nets.py --start $(2)/final.def --routed $(1)/routed.def --touched $(1)/touched.txt --output $$@

$(1)/final.odb: $(1)/spliced.def flow/metal_final.tcl
	$$(call METAL_STAGE,$(1),final,flow/metal_final.tcl) > /dev/null 2>&1 || { tail -30 $(1)/final.log; exit 1; }
	@grep "^metal:" $(1)/final.log
	@cat $(1)/final.rpt
endef

R21_CHANGE_A = eco/release21/change_a.tsv
$(eval $(call metal_change,$(M21),$(G9),$(R21_CHANGE_A),base_cells_a.txt,21-a))
$(eval $(call metal_change,$(M21B),$(G9B),eco/release21/change_b.tsv,base_cells_b.txt,21-b))

# The change's faults: a start whose base differs from the delivered one by
# one moved filler, and a gate list with one wrong net. Each passes only when
# the step stops on it, and the wrong mapping leaves no result.
M21_FAULT_DIR = $(M21)/fault

.PHONY: metal-base-fault metal-mapping-fault

metal-base-fault: $(G9)/final.odb
	rm -rf $(M21_FAULT_DIR)/base && mkdir -p $(M21_FAULT_DIR)/base
	sed -f tests/cases/base_filler_moved.sed $(G9)/final.def > $(M21_FAULT_DIR)/base/final.def
	! python3 scripts/base_cells.py --def $(M21_FAULT_DIR)/base/final.def --check eco/release21/base_cells_a.txt \
	    > $(M21_FAULT_DIR)/base/check.out 2>&1
	grep -q "is not the delivered layout's base" $(M21_FAULT_DIR)/base/check.out

metal-mapping-fault: $(G9)/final.odb $(R21)/synth.v
	rm -rf $(M21_FAULT_DIR)/mapping && mkdir -p $(M21_FAULT_DIR)/mapping
	sed -f tests/cases/mapping_wrong_net.sed eco/release21/change_a.tsv > $(M21_FAULT_DIR)/mapping/change.tsv
	! cmp -s eco/release21/change_a.tsv $(M21_FAULT_DIR)/mapping/change.tsv
	! $(MAKE) --no-print-directory M21=$(M21_FAULT_DIR)/mapping/layout \
	    R21_CHANGE_A=$(M21_FAULT_DIR)/mapping/change.tsv $(M21_FAULT_DIR)/mapping/layout/final.odb \
	    > $(M21_FAULT_DIR)/mapping/make.out 2>&1
	grep -q "not equivalent to the resynthesized RTL; no result is written" $(M21_FAULT_DIR)/mapping/make.out
	test ! -e $(M21_FAULT_DIR)/mapping/layout/final.def && test ! -e $(M21_FAULT_DIR)/mapping/layout/spliced.def

# GDS XOR of each 2.1 layout against its release 2.0 start, flat and layer
# by layer. Every layer below M1 or from V4 up, and every pin and label, must
# be equal. The wiring of M1 to M4 and V1 to V3 may differ only within 1 um of
# a touched net's wiring and cells. The fault moves one cell of revision A's
# 2.1 GDS by a site.
# $(call gds_xor,release 2.0 folder,release 2.1 folder,GDS,report)
GDS_PYTHON = $(or $(PYTHON_EXE),python3)
gds_xor = $(GDS_PYTHON) scripts/gds_xor.py --before $(1)/final.gds --after $(3) --before-def $(1)/final.def \
    --after-def $(2)/final.def --touched $(2)/touched.txt --platform $(FLOW_HOME)/platforms/asap7 \
    --tech-lef $(TECH_LEF) --highest-metal M4 --margin 1 --threads 4 --report $(4)

.PHONY: gds-xor-21 gds-xor-21-fault

gds-xor-21: $(M21)/final.odb $(M21B)/final.odb
	@failed=0; \
	$(call gds_xor,$(G9),$(M21),$(M21)/final.gds,$(M21)/gds_xor.rpt) || failed=$$((failed + 1)); \
	$(call gds_xor,$(G9B),$(M21B),$(M21B)/final.gds,$(M21B)/gds_xor.rpt) || failed=$$((failed + 1)); \
	[ $$failed -eq 0 ]

gds-xor-21-fault: $(G9)/final.odb $(M21)/final.odb
	rm -rf $(M21_FAULT_DIR)/gds && mkdir -p $(M21_FAULT_DIR)/gds
	$(GDS_PYTHON) scripts/gds_move_cell.py --gds $(M21)/final.gds --move tests/cases/gds_cell_moved.txt \
	    --output $(M21_FAULT_DIR)/gds/final.gds
	! $(call gds_xor,$(G9),$(M21),$(M21_FAULT_DIR)/gds/final.gds,$(M21_FAULT_DIR)/gds/gds_xor.rpt) \
	    > $(M21_FAULT_DIR)/gds/xor.out 2>&1
	grep "^gds_xor: FAIL" $(M21_FAULT_DIR)/gds/xor.out
	grep -q "^gds_xor: FAIL: base layer .* where no change is allowed" $(M21_FAULT_DIR)/gds/xor.out

# Own checks of both 2.1 layouts: floorplan with release 1.0's die and pins
# kept and every spare in place, used or free; scan shift through every
# chain (the chains are release 2.0's, copied beside the layout); control
# outputs after reset from an all-X start; clock insertion and skew; the
# SLVT share; revision B against revision A; and the views.
# $(call r21_checks,revision,folder,release 2.0 folder,release 1.0 layout)
define r21_checks
.PHONY: check-floorplan-21-$(1) scan-flush-21-$(1) xcheck-21-$(1) clock-check-21-$(1) vt-share-21-$(1)

check-floorplan-21-$(1): $(2)/final.odb
	python3 scripts/check_floorplan.py --results $(2) --def $(2)/final.def --floorplan $(3)/floorplan.def \
	    --chains $(3)/scan_chains.tsv --revision $(1) --kept $(4)/final.def --spares $(G9_SPARES) \
	    --spares-used $(2)/spares_used.tsv

scan-flush-21-$(1): $(2)/final.odb
	cp $(3)/scan_chains.tsv $(2)/scan_chains.tsv
	$$(call ECO_SCAN_FLUSH,$(2))

xcheck-21-$(1): $(2)/final.odb
	$$(XCHECK) $(2)/final.v --work $(2)/xcheck --report $(2)/xcheck.rpt

clock-check-21-$(1): $(2)/final.odb
	FUNC_SDC=$(G9_SDC) scripts/clock_tree_check $(2)/final.def --report $(2)/clock_tree.rpt

vt-share-21-$(1): $(2)/final.odb
	scripts/vt_share $(2)/final.v > $(2)/vt_share.rpt; status=$$$$?; cat $(2)/vt_share.rpt; exit $$$$status
endef

$(eval $(call r21_checks,a,$(M21),$(G9),$(BUILD)))
$(eval $(call r21_checks,b,$(M21B),$(G9B),$(REVB)))

M21B_EQ_DIR = $(M21B)/equivalence_a
VIEWS_21_A = $(VIEWS_ROOT)/denc_900_eco
VIEWS_21_B = $(VIEWS_ROOT)/denc_900_revb_eco

.PHONY: revb-equivalence-21 revb-pins-21 views-21 abstract-pins-21 east-pins-21

revb-equivalence-21: $(M21B_EQ_DIR)/passed

$(M21B_EQ_DIR)/equivalence.key: $(M21B)/final.odb FORCE
	$(call content_key,$(M21)/final.v $(M21B)/final.v $(EQ_PAIR_INPUTS),$(call EQ_PAIR_JOB,$(M21B_EQ_DIR)),$(EQUIVALENCE_VERSION))

$(M21B_EQ_DIR)/passed: $(M21B_EQ_DIR)/equivalence.key $(M21)/final.odb
	rm -rf $(M21B_EQ_DIR)/in && mkdir -p $(M21B_EQ_DIR)/in
	cp $(M21)/final.v $(M21B_EQ_DIR)/in/golden.v
	cp $(M21B)/final.v $(M21B_EQ_DIR)/in/candidate.v
	$(call EQ_PAIR_JOB,$(M21B_EQ_DIR))
	$(call EQ_PAIR,$(M21B_EQ_DIR)) > $(M21B_EQ_DIR)/equivalence.out 2>&1 || { tail -5 $(M21B_EQ_DIR)/equivalence.out; exit 1; }
	@tail -1 $(M21B_EQ_DIR)/equivalence.out
	touch $@

revb-pins-21: $(M21)/final.odb $(M21B)/final.odb
	python3 scripts/check_revb_pins.py --reference $(M21)/final.def --candidate $(M21B)/final.def \
	    --east-pins $(G9B)/east_pins.tsv

views-21: views-21-a views-21-b

views-21-a: VIEW_NAME = denc_900_eco
views-21-a: VIEW_LAYOUT = $(M21)
views-21-a: private FUNC_SDC = $(G9_SDC)
views-21-a: private VIEW_SETTINGS = VIEW_PERIOD=1111
views-21-a: $(M21)/final.odb

views-21-b: VIEW_NAME = denc_900_revb_eco
views-21-b: VIEW_LAYOUT = $(M21B)
views-21-b: VIEW_EAST_PINS = $(VIEWS_21_B)/denc_900_revb_eco_east_pins.tsv
views-21-b: private FUNC_SDC = $(G9_SDC)
views-21-b: private VIEW_SETTINGS = VIEW_PERIOD=1111
views-21-b: $(M21B)/final.odb

abstract-pins-21:
	python3 scripts/check_abstract_pins.py --committed handoff/denc.lef --built $(VIEWS_21_A)/denc_900_eco.lef
	python3 scripts/check_abstract_pins.py --committed handoff/denc_revb.lef --built $(VIEWS_21_B)/denc_900_revb_eco.lef

east-pins-21:
	test -s $(VIEWS_21_B)/denc_900_revb_eco_east_pins.tsv
	sed 1d handoff/denc_revb_east_pins.tsv > $(VIEWS_ROOT)/work/east_pins_committed.tsv
	sed 1d $(VIEWS_21_B)/denc_900_revb_eco_east_pins.tsv > $(VIEWS_ROOT)/work/east_pins_21.tsv
	diff $(VIEWS_ROOT)/work/east_pins_committed.tsv $(VIEWS_ROOT)/work/east_pins_21.tsv

# Pictures of the changed region of each revision, the touched nets
# highlighted
.PHONY: change-pictures

change-pictures: $(M21)/final.odb $(M21B)/final.odb
	mkdir -p $(PICTURES_DIR)
	RESULTS_DIR=$(M21) PICTURE=$(PICTURES_DIR)/change_a.png PICTURE_WIDTH=560 \
	    QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash flow/change_picture.tcl > $(PICTURES_DIR)/change_a.log 2>&1
	RESULTS_DIR=$(M21B) PICTURE=$(PICTURES_DIR)/change_b.png PICTURE_WIDTH=560 \
	    QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash flow/change_picture.tcl > $(PICTURES_DIR)/change_b.log 2>&1
	ls -l $(PICTURES_DIR)/change_*.png

# Workload and idle power of release 2.1 beside release 2.0's
.PHONY: idle-power-21 signoff-21

idle-power-21: $(M21)/final.odb $(M21B)/final.odb
	@mkdir -p build/signoff; failed=0; for config in denc_900_eco denc_900_revb_eco; do \
	    signoff run signoff/$${config}_idle.toml --only power -j $(THREADS) --out build/signoff/$${config}_idle \
	        > build/signoff/$${config}_idle.log 2>&1 || failed=$$((failed + 1)); \
	    tail -n 3 build/signoff/$${config}_idle.log; \
	done; \
	python3 scripts/idle_power --report build/signoff/idle_power_21.rpt --labels "release 2.0" "2.1" --record-only \
	    --pair A build/signoff/denc_900_idle build/signoff/denc_900_eco_idle \
	    --pair B build/signoff/denc_900_revb_idle build/signoff/denc_900_revb_eco_idle || failed=$$((failed + 1)); \
	[ $$failed -eq 0 ]

# The whole sign-off run of both 2.1 layouts and their own checks, each run
# even when one before it fails
R21_CHECKS = $(foreach revision,a b,$(addsuffix -$(revision),check-floorplan-21 scan-flush-21 xcheck-21 \
    clock-check-21 vt-share-21)) metal-base-fault metal-mapping-fault gds-xor-21 gds-xor-21-fault \
    revb-equivalence-21 revb-pins-21 views-21 \
    abstract-pins-21 east-pins-21 idle-power-21 faults-21

signoff-21: $(M21)/final.odb $(M21B)/final.odb $(R21)/tb.done
	@failed=0; \
	for config in denc_900_eco denc_900_revb_eco; do \
	    signoff run signoff/$$config.toml -j $(THREADS) --out build/signoff/$$config $(SIGNOFF_FLAGS) \
	        || failed=$$((failed + 1)); \
	done; \
	for step in $(R21_CHECKS); do \
	    $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "signoff-21: $$step failed"; }; \
	done; \
	echo "signoff-21: $$failed failed"; \
	[ $$failed -eq 0 ]

# Release 3.0: revision C
# Release 2.1's function at 900 MHz in an outline about a quarter smaller
# than revision A's: a new layout from release 2.1's synthesis, by revision
# A's stage scripts with revision C's settings. The die is 241.65 x 151.02 um
# (1.6:1); the lane block and the index columns stand as in revision A; the
# trace macros are stacked in the north-east corner, with the emitter and
# the operation pins south of them; the west, north and south pins keep
# revision A's places along their edges; and the M5 straps are moved so that
# two of each net cross every 8.36 um macro.
R3 = build/denc_900_revc
R3_SET_floorplan = DIE_WIDTH=241.65 DIE_HEIGHT=151.02 PINS_FROM=$(G9_PINS) PINS_FROM_EDGES="west north south" \
    TRACE_COLUMN=north-east PDN_M5_OFFSET=3.74
R3_SET_place = SPARE_CELLS=1
R3_SET_cts = MACRO_CLOCK_EARLY=1
R3_SET_eco = ECO_HOLD_MARGIN=8
R3_STAGE = $(R3_SET_$(2)) $(call LAYOUT_STAGE_GRADE,$(1),$(R3)/$(2).log,$(R3),$(R21)/synth.v,$(G9_SDC))

.PHONY: floorplan-revc outline-route-revc place-revc cts-revc route-revc eco-revc final-revc

# $(call r3_stage,stage,script,database read,more inputs)
define r3_stage
$(R3)/$(1).key: $(3) $(4) FORCE
	$$(call content_key,$(call stage_scripts,$(2)) $(G9_SDC) $(3) $(4),$$(call R3_STAGE,$(2),$(1)),$(LAYOUT_VERSION))

$(R3)/$(1).odb: $(R3)/$(1).key
	$$(call R3_STAGE,$(2),$(1)) > /dev/null 2>&1 || { tail -30 $(R3)/$(1).log; exit 1; }
endef

$(eval $(call r3_stage,floorplan,flow/floorplan.tcl,$(R21)/synth.v,$(G9_PINS)))
$(eval $(call r3_stage,scan,flow/scan_insert.tcl,$(R3)/floorplan.odb))
$(eval $(call r3_stage,place,flow/place.tcl,$(R3)/scan.odb))
$(eval $(call r3_stage,cts,flow/cts.tcl,$(R3)/place.odb))
$(eval $(call r3_stage,route,flow/route.tcl,$(R3)/cts.odb))
$(eval $(call r3_stage,eco,flow/eco.tcl,$(R3)/route.odb))
$(eval $(call r3_stage,final,flow/final.tcl,$(R3)/eco.odb))

floorplan-revc: $(R3)/floorplan.odb

place-revc: $(R3)/place.odb

cts-revc: $(R3)/cts.odb

route-revc: $(R3)/route.odb

eco-revc: $(R3)/eco.odb

final-revc: $(R3)/final.odb

# R3 is set after the pictures target, so its layout is added here
pictures: $(R3)/final.odb

# The outline's global route before placement: the scan netlist placed
# without timing and routed with the routing stage's reserve, and the use of
# each zone's tracks (lane channels, index channel, row gap, north strip,
# east column, west gap)
outline-route-revc: $(R3)/outline_route.rpt

$(R3)/outline.key: $(R3)/scan.odb FORCE
	$(call content_key,$(call stage_scripts,flow/outline_route.tcl) scripts/outline_zones.py $(R3)/scan.odb,$(call R3_STAGE,flow/outline_route.tcl,outline),$(LAYOUT_VERSION))

$(R3)/outline_route.rpt: $(R3)/outline.key
	$(call R3_STAGE,flow/outline_route.tcl,outline) > /dev/null 2>&1 || { tail -30 $(R3)/outline.log; exit 1; }
	@grep -A12 "Final congestion report" $(R3)/outline.log
	python3 scripts/outline_zones.py --zones $(R3)/outline_zones.tsv --guides $(R3)/outline.guide \
	    --congestion $(R3)/outline_congestion.rpt --report $@

# Own checks of revision C: floorplan and scan targets with revision A's
# pins kept along the west, north and south edges and every spare in place;
# its pins against revision A 2.1's, which also writes the east pin file;
# its final netlist against revision A 2.1's; scan shift through every
# chain; control outputs after reset from an all-X start; clock insertion
# and skew; the SLVT share; the views with the committed abstract and east
# pins; and the idle power beside revision A 2.1's
R3_SPARES = 476
R3_FLOORPLAN_FAULT_DIR = $(R3)/check_floorplan_fault
R3_PINS_FAULT_DIR = $(R3)/check_pins_fault
R3_EQ_DIR = $(R3)/equivalence_a21
VIEWS_REVC = $(VIEWS_ROOT)/denc_900_revc

.PHONY: check-floorplan-revc check-floorplan-place-revc check-floorplan-revc-fault revc-pins revc-pins-fault
.PHONY: equivalence-revc scan-flush-revc xcheck-revc clock-check-revc vt-share-revc
.PHONY: views-revc abstract-pins-revc east-pins-revc handoff-revc idle-power-revc signoff-revc early-revc

check-floorplan-revc: $(R3)/final.odb
	python3 scripts/check_floorplan.py --results $(R3) --def $(R3)/final.def --revision c \
	    --kept $(G9)/final.def --spares $(R3_SPARES)

check-floorplan-place-revc: $(R3)/place.odb
	python3 scripts/check_floorplan.py --results $(R3) --revision c --kept $(BUILD)/floorplan.def \
	    --spares $(R3_SPARES)

# The fault target moves one south pin and drops one spare cell in a copy of
# the placed DEF, and passes only when the check fails on both
check-floorplan-revc-fault: $(R3)/place.odb
	mkdir -p $(R3_FLOORPLAN_FAULT_DIR)
	sed -f tests/cases/revc_place_faults.sed $(R3)/place.def > $(R3_FLOORPLAN_FAULT_DIR)/place.def
	! python3 scripts/check_floorplan.py --results $(R3) --def $(R3_FLOORPLAN_FAULT_DIR)/place.def --revision c \
	    --kept $(BUILD)/floorplan.def --spares $(R3_SPARES) > $(R3_FLOORPLAN_FAULT_DIR)/check.out
	grep -q '^FAIL kept pins: lite_araddr\[2\] is' $(R3_FLOORPLAN_FAULT_DIR)/check.out
	grep -q '^FAIL spare cells: [0-9]* spare cells, $(R3_SPARES) expected' $(R3_FLOORPLAN_FAULT_DIR)/check.out

# Pins against revision A 2.1's layout, and the east pin file written from
# them; the fault target moves one target pin along the north edge in a copy
# and passes only when the check fails on it
revc-pins: $(R3)/final.odb
	python3 scripts/check_revb_pins.py --revision c --reference $(M21)/final.def --candidate $(R3)/final.def \
	    --write-east-pins $(R3)/east_pins.tsv

revc-pins-fault: $(R3)/final.odb
	mkdir -p $(R3_PINS_FAULT_DIR)
	sed -f tests/cases/revc_pin_moved.sed $(R3)/final.def > $(R3_PINS_FAULT_DIR)/final.def
	! python3 scripts/check_revb_pins.py --revision c --reference $(M21)/final.def \
	    --candidate $(R3_PINS_FAULT_DIR)/final.def > $(R3_PINS_FAULT_DIR)/check.out
	grep -q '^FAIL kept pins: target_tdata\[0\]' $(R3_PINS_FAULT_DIR)/check.out

# Revision C's final netlist against revision A 2.1's, register by register
# with scan held off. Both layouts stitched their own chains, so scan_out is
# taken off each netlist first.
equivalence-revc: $(R3_EQ_DIR)/passed

$(R3_EQ_DIR)/equivalence.key: $(R3)/final.odb $(M21)/final.odb FORCE
	$(call content_key,$(M21)/final.v $(R3)/final.v $(EQ_INPUTS) $(EQ_PAIR_INPUTS),$(call EQ_PAIR_JOB,$(R3_EQ_DIR)),$(EQUIVALENCE_VERSION))

$(R3_EQ_DIR)/passed: $(R3_EQ_DIR)/equivalence.key
	rm -rf $(R3_EQ_DIR)/in $(R3_EQ_DIR)/golden $(R3_EQ_DIR)/candidate $(R3_EQ_DIR)/passed
	mkdir -p $(R3_EQ_DIR)/in $(R3_EQ_DIR)/golden/in $(R3_EQ_DIR)/candidate/in
	$(call EQ_NETLIST_IN,$(R3_EQ_DIR)/golden,$(M21)/final.v)
	$(call EQ_NETLIST_IN,$(R3_EQ_DIR)/candidate,$(R3)/final.v)
	cp $(R3_EQ_DIR)/golden/in/net.v $(R3_EQ_DIR)/in/golden.v
	cp $(R3_EQ_DIR)/candidate/in/net.v $(R3_EQ_DIR)/in/candidate.v
	$(call EQ_PAIR_JOB,$(R3_EQ_DIR))
	$(call EQ_PAIR,$(R3_EQ_DIR)) > $(R3_EQ_DIR)/equivalence.out 2>&1 || { tail -5 $(R3_EQ_DIR)/equivalence.out; exit 1; }
	@tail -1 $(R3_EQ_DIR)/equivalence.out
	touch $@

# The same proof with scan_out left in both netlists must fail: revision C
# stitches its own chains, so its scan outputs are driven by other flops
R3_EQ_FAULT_DIR = $(R3)/equivalence_a21_fault

.PHONY: equivalence-revc-fault

equivalence-revc-fault: $(R3)/final.odb $(M21)/final.odb
	rm -rf $(R3_EQ_FAULT_DIR) && mkdir -p $(R3_EQ_FAULT_DIR)/in
	cp $(M21)/final.v $(R3_EQ_FAULT_DIR)/in/golden.v
	cp $(R3)/final.v $(R3_EQ_FAULT_DIR)/in/candidate.v
	$(call EQ_PAIR_JOB,$(R3_EQ_FAULT_DIR))
	! $(call EQ_PAIR,$(R3_EQ_FAULT_DIR)) > $(R3_EQ_FAULT_DIR)/equivalence.out 2>&1
	grep -q 'scan_out' $(R3_EQ_FAULT_DIR)/equivalence.out

# Equivalence of revision C's placed netlist with release 2.1's RTL
R3_RTL_EQ_DIR = $(R3)/equivalence_rtl

.PHONY: equivalence-place-revc

equivalence-place-revc: $(R3_RTL_EQ_DIR)/passed

$(R3_RTL_EQ_DIR)/equivalence.key: $(R3)/place.odb FORCE
	$(call content_key,$(R3)/place.v $(R21)/synth.v $(R21_RTL) $(EQ_INPUTS),$(call REFERENCE_IN,$(R3_RTL_EQ_DIR),$(R21_RTL)),$(SYNTHESIS_VERSION); $(EQUIVALENCE_VERSION))

$(R3_RTL_EQ_DIR)/passed: $(R3_RTL_EQ_DIR)/equivalence.key
	rm -rf $(R3_RTL_EQ_DIR)/in && mkdir -p $(R3_RTL_EQ_DIR)/in
	$(call REFERENCE_IN,$(R3_RTL_EQ_DIR),$(R21_RTL)) > $(R3_RTL_EQ_DIR)/reference.log 2>&1 || { tail -30 $(R3_RTL_EQ_DIR)/reference.log; exit 1; }
	$(call EQ_NETLIST_IN,$(R3_RTL_EQ_DIR),$(R3)/place.v)
	cp -r $(R21)/synth_stages $(R3_RTL_EQ_DIR)/in/stages
	$(call EQ_JOB_IN,$(R3_RTL_EQ_DIR))
	$(call EQUIVALENCE_IN,$(R3_RTL_EQ_DIR)) > $(R3_RTL_EQ_DIR)/equivalence.out 2>&1 || { tail -5 $(R3_RTL_EQ_DIR)/equivalence.out; exit 1; }
	@tail -1 $(R3_RTL_EQ_DIR)/equivalence.out
	touch $@

# Sign-off's function checks of revision C, on release 2.1's RTL and bench
.PHONY: ci-signoff-revc

ci-signoff-revc: $(R21)/rtl.done $(R21)/tb.done
	signoff run signoff/denc_900_revc.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/ci_revc

scan-flush-revc: $(R3)/final.odb
	$(call ECO_SCAN_FLUSH,$(R3))

xcheck-revc: $(R3)/final.odb
	$(XCHECK) $(R3)/final.v --work $(R3)/xcheck --report $(R3)/xcheck.rpt

clock-check-revc: $(R3)/final.odb
	FUNC_SDC=$(G9_SDC) scripts/clock_tree_check $(R3)/final.def --report $(R3)/clock_tree.rpt

vt-share-revc: $(R3)/final.odb
	scripts/vt_share $(R3)/final.v > $(R3)/vt_share.rpt; status=$$?; cat $(R3)/vt_share.rpt; exit $$status

# Revision C's views, by the views recipe above, with its east pin file. The
# abstract and the east pin file are committed in handoff/ by handoff-revc;
# the abstract's pins and the file must equal the committed ones.
views-revc: VIEW_NAME = denc_900_revc
views-revc: VIEW_LAYOUT = $(R3)
views-revc: VIEW_EAST_PINS = $(VIEWS_REVC)/denc_900_revc_east_pins.tsv
views-revc: private FUNC_SDC = $(G9_SDC)
views-revc: private VIEW_SETTINGS = VIEW_PERIOD=1111
views-revc: $(R3)/final.odb

handoff-revc:
	mkdir -p handoff
	cp $(VIEWS_REVC)/denc_900_revc.lef handoff/denc_900_revc.lef
	cp $(VIEWS_REVC)/denc_900_revc_east_pins.tsv handoff/denc_900_revc_east_pins.tsv

abstract-pins-revc:
	python3 scripts/check_abstract_pins.py --committed handoff/denc_900_revc.lef --built $(VIEWS_REVC)/denc_900_revc.lef

east-pins-revc:
	test -s $(VIEWS_REVC)/denc_900_revc_east_pins.tsv
	sed 1d handoff/denc_900_revc_east_pins.tsv > $(VIEWS_ROOT)/work/east_pins_committed_revc.tsv
	sed 1d $(VIEWS_REVC)/denc_900_revc_east_pins.tsv > $(VIEWS_ROOT)/work/east_pins_revc.tsv
	diff $(VIEWS_ROOT)/work/east_pins_committed_revc.tsv $(VIEWS_ROOT)/work/east_pins_revc.tsv

# Idle power of revision C beside revision A 2.1's, and the workload power
# of both layouts' whole sign-off runs. Revision A 2.1's idle run belongs to
# idle-power-21 and is made here only when it is missing. The power runs
# take four jobs, so that they fit beside a whole sign-off run.
idle-power-revc: $(R3)/final.odb
	@mkdir -p build/signoff; failed=0; \
	if [ ! -f build/signoff/denc_900_eco_idle/report.json ]; then \
	    signoff run signoff/denc_900_eco_idle.toml --only power -j 4 --out build/signoff/denc_900_eco_idle \
	        > build/signoff/denc_900_eco_idle.log 2>&1 || failed=$$((failed + 1)); \
	    tail -n 3 build/signoff/denc_900_eco_idle.log; \
	fi; \
	signoff run signoff/denc_900_revc_idle.toml --only power -j 4 --out build/signoff/denc_900_revc_idle \
	    > build/signoff/denc_900_revc_idle.log 2>&1 || failed=$$((failed + 1)); \
	tail -n 3 build/signoff/denc_900_revc_idle.log; \
	python3 scripts/idle_power --report build/signoff/idle_power_revc.rpt --labels "revision A 2.1" "revision C" \
	    --record-only --pair C build/signoff/denc_900_eco_idle build/signoff/denc_900_revc_idle \
	    || failed=$$((failed + 1)); \
	python3 scripts/idle_power --window workload --report build/signoff/workload_power_revc.rpt \
	    --labels "revision A 2.1" "revision C" --record-only --pair C build/signoff/denc_900_eco build/signoff/denc_900_revc \
	    || failed=$$((failed + 1)); \
	[ $$failed -eq 0 ]

# The whole sign-off run of revision C and its own checks, each run even
# when one before it fails
R3_CHECKS = check-floorplan-revc check-floorplan-place-revc check-floorplan-revc-fault revc-pins revc-pins-fault \
    equivalence-revc equivalence-revc-fault scan-flush-revc xcheck-revc clock-check-revc vt-share-revc views-revc \
    abstract-pins-revc east-pins-revc idle-power-revc

signoff-revc: $(R3)/final.odb $(R21)/tb.done
	@failed=0; \
	signoff run signoff/denc_900_revc.toml -j $(THREADS) --out build/signoff/denc_900_revc $(SIGNOFF_FLAGS) \
	    || failed=$$((failed + 1)); \
	for step in $(R3_CHECKS); do \
	    $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "signoff-revc: $$step failed"; }; \
	done; \
	echo "signoff-revc: $$failed failed"; \
	[ $$failed -eq 0 ]

# Landing check of revision C on its placed layout
early-revc: $(R3)/place.odb
	signoff run signoff/denc_900_revc.toml --early $(R3)/place.def -j $(THREADS) --out build/signoff/denc_900_revc.early

# The same zones' use of their tracks by the routed signal wires of the
# final layout, against all the tracks
.PHONY: route-zones-revc

route-zones-revc: $(R3)/final.odb $(R3)/outline_route.rpt
	python3 scripts/outline_zones.py --zones $(R3)/outline_zones.tsv --def $(R3)/final.def --report $(R3)/route_zones.rpt

# The same outline route on revision A's release 2.0 floorplan, and the
# zones' use by revision A's release 2.1 routed wires, for comparison with
# revision C; run in a folder of its own beside revision A's layout
A_OUTLINE = build/denc_900_outline
A_OUTLINE_STAGE = $(call LAYOUT_STAGE_GRADE,flow/outline_route.tcl,$(A_OUTLINE)/outline.log,$(A_OUTLINE),$(G9)/synth.v,$(G9_SDC))

.PHONY: outline-route-a

outline-route-a: $(A_OUTLINE)/route_zones.rpt

$(A_OUTLINE)/outline.key: $(G9)/scan.odb $(M21)/final.odb FORCE
	$(call content_key,$(call stage_scripts,flow/outline_route.tcl) scripts/outline_zones.py $(G9)/scan.odb $(M21)/final.def,$(A_OUTLINE_STAGE),$(LAYOUT_VERSION))

$(A_OUTLINE)/route_zones.rpt: $(A_OUTLINE)/outline.key
	cp $(G9)/scan.odb $(A_OUTLINE)/scan.odb
	$(A_OUTLINE_STAGE) > /dev/null 2>&1 || { tail -30 $(A_OUTLINE)/outline.log; exit 1; }
	@grep -A12 "Final congestion report" $(A_OUTLINE)/outline.log
	python3 scripts/outline_zones.py --zones $(A_OUTLINE)/outline_zones.tsv --guides $(A_OUTLINE)/outline.guide \
	    --congestion $(A_OUTLINE)/outline_congestion.rpt --report $(A_OUTLINE)/outline_route.rpt
	python3 scripts/outline_zones.py --zones $(A_OUTLINE)/outline_zones.tsv --def $(M21)/final.def --report $@

# Release 3.1: revision C with each macro's clock gated by its accesses
# (specification, "Power recovery (release 3.1)"). The RTL is release 2.1's
# with a third patch, applied to a copy; it is synthesized at the 900 MHz
# grade's constraints and laid out by revision C's scripts and settings, with
# each macro's gate placed at its clock pin and hung early from the tree.
R31 = build/release31
R31_PATCHES = $(sort $(wildcard eco/release31/*.patch))
R31_RTL_DIR = $(R31)/rtl
R31_RTL = $(patsubst rtl/%,$(R31_RTL_DIR)/%,$(RTL))
L31 = build/denc_900_revc_lp

.PHONY: rtl-31 synth-31

rtl-31: $(R31)/rtl.done

$(R31)/rtl.key: FORCE
	$(call content_key,$(RTL) $(wildcard rtl/sim/*.v) $(ECO_PATCHES) $(R21_PATCHES) $(R31_PATCHES),)

$(R31)/rtl.done: $(R31)/rtl.key
	@test -n "$(R31_PATCHES)"
	rm -rf $(R31_RTL_DIR) && mkdir -p $(R31_RTL_DIR)
	cp -r rtl/. $(R31_RTL_DIR)/
	@for patch in $(ECO_PATCHES) $(R21_PATCHES) $(R31_PATCHES); do \
	    echo "rtl-31: $$patch"; \
	    patch -d $(R31_RTL_DIR) -p2 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

synth-31: $(R31)/synth.v

$(R31)/synth.key: $(R31)/rtl.done FORCE
	$(call content_key,$(R31_RTL) $(subst $(comma), ,$(G9_SYNTH_SDC)) tools/synth.tcl,$(call SYNTHESIZE_GRADE,$(R31),$(R31_RTL),$(G9_SYNTH_SDC)),$(SYNTHESIS_VERSION))

$(R31)/synth.v: $(R31)/synth.key
	$(call SYNTHESIZE_GRADE,$(R31),$(R31_RTL),$(G9_SYNTH_SDC)) > $(R31)/synth.log 2>&1 || { tail -30 $(R31)/synth.log; exit 1; }
	@cat $(R31)/synth_figures.txt

# Layout: revision C's settings, and in the tree stage each macro's gate at
# its clock pin, hung early with its own delay counted
L31_SET_floorplan = $(R3_SET_floorplan)
L31_SET_place = $(R3_SET_place) PLACE_REPAIR_SETUP=1
L31_SET_cts = $(R3_SET_cts) MACRO_CLOCK_GATES=1
L31_SET_eco = $(R3_SET_eco)
L31_STAGE = $(L31_SET_$(2)) $(call LAYOUT_STAGE_GRADE,$(1),$(L31)/$(2).log,$(L31),$(R31)/synth.v,$(G9_SDC))

.PHONY: floorplan-revc-lp place-revc-lp cts-revc-lp route-revc-lp eco-revc-lp final-revc-lp

# $(call l31_stage,stage,script,database read,more inputs)
define l31_stage
$(L31)/$(1).key: $(3) $(4) FORCE
	$$(call content_key,$(call stage_scripts,$(2)) $(G9_SDC) $(3) $(4),$$(call L31_STAGE,$(2),$(1)),$(LAYOUT_VERSION))

$(L31)/$(1).odb: $(L31)/$(1).key
	$$(call L31_STAGE,$(2),$(1)) > /dev/null 2>&1 || { tail -30 $(L31)/$(1).log; exit 1; }
endef

$(eval $(call l31_stage,floorplan,flow/floorplan.tcl,$(R31)/synth.v,$(G9_PINS)))
$(eval $(call l31_stage,scan,flow/scan_insert.tcl,$(L31)/floorplan.odb))
$(eval $(call l31_stage,place,flow/place.tcl,$(L31)/scan.odb))
$(eval $(call l31_stage,cts,flow/cts.tcl,$(L31)/place.odb))
$(eval $(call l31_stage,route,flow/route.tcl,$(L31)/cts.odb))
$(eval $(call l31_stage,eco,flow/eco.tcl,$(L31)/route.odb))
$(eval $(call l31_stage,final,flow/final.tcl,$(L31)/eco.odb))

floorplan-revc-lp: $(L31)/floorplan.odb

place-revc-lp: $(L31)/place.odb

cts-revc-lp: $(L31)/cts.odb

route-revc-lp: $(L31)/route.odb

eco-revc-lp: $(L31)/eco.odb

final-revc-lp: $(L31)/final.odb
# Power by group, unit and macro duty, from sign-off's power runs: release
# 3.0's workload and idle window (signoff-revc and idle-power-revc make them),
# and the same beside release 3.1's. A missing run folder fails the report,
# so power-breakdown-revc-lp fails until release 3.1's runs exist.
.PHONY: power-breakdown-revc power-breakdown-revc-lp power-breakdown-fault

POWER_REVC = build/signoff/denc_900_revc
POWER_DUTY_PLAN = tests/cases/macro_duty_plan.tsv
POWER_RUNS_REVC = --run "release 3.0 workload" $(POWER_REVC) --run "release 3.0 idle window" $(POWER_REVC)_idle

power-breakdown-revc:
	python3 scripts/power_breakdown.py $(POWER_RUNS_REVC) --expect-duty $(POWER_DUTY_PLAN) \
	    --report build/signoff/power_breakdown_revc.rpt

power-breakdown-revc-lp:
	python3 scripts/power_breakdown.py $(POWER_RUNS_REVC) \
	    --run "release 3.1 workload" build/signoff/denc_900_revc_lp \
	    --run "release 3.1 idle window" build/signoff/denc_900_revc_lp_idle \
	    --expect-duty $(POWER_DUTY_PLAN) --report build/signoff/power_breakdown_revc_lp.rpt

# The fault target runs the script on two broken copies of release 3.0's
# workload run, one without a trace macro's instance power and one without a
# bank's ce_in activity, and passes only when it fails on both
POWER_FAULT_DIR = build/signoff/power_breakdown_fault

power-breakdown-fault:
	rm -rf $(POWER_FAULT_DIR)
	for case in macro_removed ce_removed; do \
	    mkdir -p $(POWER_FAULT_DIR)/$$case/power $(POWER_FAULT_DIR)/$$case/activity && \
	    cp $(POWER_REVC)/report.json $(POWER_FAULT_DIR)/$$case/ && \
	    cp $(POWER_REVC)/activity/run.log $(POWER_FAULT_DIR)/$$case/activity/ || exit 1; \
	done
	sed -f tests/cases/power_macro_removed.sed $(POWER_REVC)/power/instances.tsv \
	    > $(POWER_FAULT_DIR)/macro_removed/power/instances.tsv
	cp $(POWER_REVC)/activity/activity.tcl $(POWER_FAULT_DIR)/macro_removed/activity/
	cp $(POWER_REVC)/power/instances.tsv $(POWER_FAULT_DIR)/ce_removed/power/
	sed -f tests/cases/power_ce_removed.sed $(POWER_REVC)/activity/activity.tcl \
	    > $(POWER_FAULT_DIR)/ce_removed/activity/activity.tcl
	! python3 scripts/power_breakdown.py --run "macro removed" $(POWER_FAULT_DIR)/macro_removed \
	    --run "ce_in removed" $(POWER_FAULT_DIR)/ce_removed --report $(POWER_FAULT_DIR)/check.rpt > /dev/null
	grep -q '^FAIL macro removed: macro Liberty power sums to [0-9.]* mW' $(POWER_FAULT_DIR)/check.rpt
	grep -q '^FAIL ce_in removed: .* no activity for u_lane2/u_bank_odd/u_ram/ce_in$$' $(POWER_FAULT_DIR)/check.rpt

# Release 3.1's own checks: the floorplan as revision C's, every pin as in
# release 3.0, and the abstract and east pin order against release 3.0's
# committed files, since release 3.1 is a drop-in for it
L31_SPARES = $(R3_SPARES)
L31_FLOORPLAN_FAULT_DIR = $(L31)/check_floorplan_fault
L31_PINS_FAULT_DIR = $(L31)/check_pins_fault
VIEWS_REVC_LP = $(VIEWS_ROOT)/denc_900_revc_lp

.PHONY: check-floorplan-revc-lp check-floorplan-place-revc-lp check-floorplan-revc-lp-fault revc-lp-pins
.PHONY: revc-lp-pins-fault scan-flush-revc-lp clock-check-revc-lp vt-share-revc-lp views-revc-lp
.PHONY: abstract-pins-revc-lp east-pins-revc-lp

check-floorplan-revc-lp: $(L31)/final.odb
	python3 scripts/check_floorplan.py --results $(L31) --def $(L31)/final.def --revision c \
	    --kept $(G9)/final.def --spares $(L31_SPARES)

check-floorplan-place-revc-lp: $(L31)/place.odb
	python3 scripts/check_floorplan.py --results $(L31) --revision c --kept $(BUILD)/floorplan.def \
	    --spares $(L31_SPARES)

check-floorplan-revc-lp-fault: $(L31)/place.odb
	mkdir -p $(L31_FLOORPLAN_FAULT_DIR)
	sed -f tests/cases/revc_place_faults.sed $(L31)/place.def > $(L31_FLOORPLAN_FAULT_DIR)/place.def
	! python3 scripts/check_floorplan.py --results $(L31) --def $(L31_FLOORPLAN_FAULT_DIR)/place.def --revision c \
	    --kept $(BUILD)/floorplan.def --spares $(L31_SPARES) > $(L31_FLOORPLAN_FAULT_DIR)/check.out
	grep -q '^FAIL kept pins: lite_araddr\[2\] is' $(L31_FLOORPLAN_FAULT_DIR)/check.out
	grep -q '^FAIL spare cells: [0-9]* spare cells, $(L31_SPARES) expected' $(L31_FLOORPLAN_FAULT_DIR)/check.out

revc-lp-pins: $(L31)/final.odb $(R3)/final.odb
	python3 scripts/check_revb_pins.py --same --reference $(R3)/final.def --candidate $(L31)/final.def \
	    --write-east-pins $(L31)/east_pins.tsv

revc-lp-pins-fault: $(L31)/final.odb $(R3)/final.odb
	mkdir -p $(L31_PINS_FAULT_DIR)
	sed -f tests/cases/revc_pin_moved.sed $(L31)/final.def > $(L31_PINS_FAULT_DIR)/final.def
	! python3 scripts/check_revb_pins.py --same --reference $(R3)/final.def \
	    --candidate $(L31_PINS_FAULT_DIR)/final.def > $(L31_PINS_FAULT_DIR)/check.out
	grep -q '^FAIL same pins: target_tdata\[0\]' $(L31_PINS_FAULT_DIR)/check.out

scan-flush-revc-lp: $(L31)/final.odb
	$(call ECO_SCAN_FLUSH,$(L31))

clock-check-revc-lp: $(L31)/final.odb
	FUNC_SDC=$(G9_SDC) scripts/clock_tree_check $(L31)/final.def --report $(L31)/clock_tree.rpt

vt-share-revc-lp: $(L31)/final.odb
	scripts/vt_share $(L31)/final.v > $(L31)/vt_share.rpt; status=$$?; cat $(L31)/vt_share.rpt; exit $$status

# Views of release 3.1; its abstract and east pins are held to release 3.0's
# committed files in handoff/, the macro's name included
views-revc-lp: VIEW_NAME = denc_900_revc_lp
views-revc-lp: VIEW_LAYOUT = $(L31)
views-revc-lp: VIEW_EAST_PINS = $(VIEWS_REVC_LP)/denc_900_revc_lp_east_pins.tsv
views-revc-lp: private FUNC_SDC = $(G9_SDC)
views-revc-lp: private VIEW_SETTINGS = VIEW_PERIOD=1111
views-revc-lp: $(L31)/final.odb

abstract-pins-revc-lp:
	python3 scripts/check_abstract_pins.py --committed handoff/denc_900_revc.lef --built $(VIEWS_REVC_LP)/denc_900_revc_lp.lef

east-pins-revc-lp:
	test -s $(VIEWS_REVC_LP)/denc_900_revc_lp_east_pins.tsv
	sed 1d handoff/denc_900_revc_east_pins.tsv > $(VIEWS_ROOT)/work/east_pins_committed_revc_lp.tsv
	sed 1d $(VIEWS_REVC_LP)/denc_900_revc_lp_east_pins.tsv > $(VIEWS_ROOT)/work/east_pins_revc_lp.tsv
	diff $(VIEWS_ROOT)/work/east_pins_committed_revc_lp.tsv $(VIEWS_ROOT)/work/east_pins_revc_lp.tsv

# The whole sign-off run of release 3.1 and its own checks, each run even
# when one before it fails
L31_CHECKS = check-floorplan-revc-lp check-floorplan-place-revc-lp check-floorplan-revc-lp-fault revc-lp-pins \
    revc-lp-pins-fault equivalence-revc-lp equivalence-revc-lp-fault gate-proof-revc-lp gate-proof-revc-lp-fault \
    scan-flush-revc-lp xcheck-revc-lp xcheck-revc-lp-fault clock-check-revc-lp vt-share-revc-lp views-revc-lp \
    abstract-pins-revc-lp east-pins-revc-lp probe-31 probe-31-fault idle-power-revc-lp idle-power-revc-lp-fault \
    power-breakdown-fault

.PHONY: signoff-revc-lp early-revc-lp

signoff-revc-lp: $(L31)/final.odb $(R21)/tb.done
	@failed=0; \
	signoff run signoff/denc_900_revc_lp.toml -j $(THREADS) --out build/signoff/denc_900_revc_lp $(SIGNOFF_FLAGS) \
	    || failed=$$((failed + 1)); \
	for step in $(L31_CHECKS); do \
	    $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "signoff-revc-lp: $$step failed"; }; \
	done; \
	echo "signoff-revc-lp: $$failed failed"; \
	[ $$failed -eq 0 ]

# Landing check of release 3.1 on its placed layout
early-revc-lp: $(L31)/place.odb
	signoff run signoff/denc_900_revc_lp.toml --early $(L31)/place.def -j $(THREADS) --out build/signoff/denc_900_revc_lp.early

# Picture of release 3.1's routed layout
.PHONY: picture-revc-lp

picture-revc-lp: $(L31)/final.odb
	mkdir -p $(PICTURES_DIR)
	RESULTS_DIR=$(L31) STAGE=final PICTURE=$(PICTURES_DIR)/final_revc_lp.png PICTURE_WIDTH=560 DENSITY_GRID=2 $(DRAW) \
	    > $(PICTURES_DIR)/final_revc_lp.log 2>&1

# Control outputs after both resets from an all-X start on release 3.1's
# final netlist, and every macro's clock pin and the enable of the clock gate
# that drives it. The fault target gives index macro 2's gate an enable from
# a register without reset in a copy, and passes only when the check fails
# naming that macro.
L31_XCHECK_FAULT_DIR = $(L31)/xcheck_fault

.PHONY: xcheck-revc-lp xcheck-revc-lp-fault idle-power-revc-lp idle-power-revc-lp-fault

xcheck-revc-lp: $(L31)/final.odb
	$(XCHECK) $(L31)/final.v --macro-gates --work $(L31)/xcheck --report $(L31)/xcheck.rpt

xcheck-revc-lp-fault: $(L31)/final.odb
	mkdir -p $(L31_XCHECK_FAULT_DIR)
	sed -f tests/cases/xcheck_gate_enable_unknown.sed $(L31)/final.v > $(L31_XCHECK_FAULT_DIR)/netlist.v
	! $(XCHECK) $(L31_XCHECK_FAULT_DIR)/netlist.v --macro-gates --work $(L31_XCHECK_FAULT_DIR) \
	    --report $(L31_XCHECK_FAULT_DIR)/xcheck.rpt > /dev/null
	grep "^FAIL u_lookup/u_index2/u_ram: the ENA of u_lookup/u_index2/u_clock_gate/u_icg is X or Z" \
	    $(L31_XCHECK_FAULT_DIR)/xcheck.rpt
	grep "^FAIL u_lookup/u_index2/u_ram: clk is X or Z" $(L31_XCHECK_FAULT_DIR)/xcheck.rpt

# Idle power of release 3.1 beside release 3.0's and under the idle ceiling,
# the workload power of both releases' whole sign-off runs, and the power by
# group, unit and macro duty. Release 3.0's idle run belongs to
# idle-power-revc and is made here only when it is missing.
L31_IDLE_CEILING_MW = 38.0

idle-power-revc-lp: $(L31)/final.odb
	@mkdir -p build/signoff; failed=0; \
	if [ ! -f build/signoff/denc_900_revc_idle/report.json ]; then \
	    signoff run signoff/denc_900_revc_idle.toml --only power -j 4 --out build/signoff/denc_900_revc_idle \
	        > build/signoff/denc_900_revc_idle.log 2>&1 || failed=$$((failed + 1)); \
	    tail -n 3 build/signoff/denc_900_revc_idle.log; \
	fi; \
	signoff run signoff/denc_900_revc_lp_idle.toml --only power -j 4 --out build/signoff/denc_900_revc_lp_idle \
	    > build/signoff/denc_900_revc_lp_idle.log 2>&1 || failed=$$((failed + 1)); \
	tail -n 3 build/signoff/denc_900_revc_lp_idle.log; \
	python3 scripts/idle_power --report build/signoff/idle_power_revc_lp.rpt --labels "release 3.0" "release 3.1" \
	    --max-mw $(L31_IDLE_CEILING_MW) --pair C build/signoff/denc_900_revc_idle build/signoff/denc_900_revc_lp_idle \
	    || failed=$$((failed + 1)); \
	python3 scripts/idle_power --window workload --report build/signoff/workload_power_revc_lp.rpt \
	    --labels "release 3.0" "release 3.1" --record-only \
	    --pair C build/signoff/denc_900_revc build/signoff/denc_900_revc_lp || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory power-breakdown-revc-lp || failed=$$((failed + 1)); \
	[ $$failed -eq 0 ]

# The ceiling must fail with release 3.0's idle run taken as the later one.
# --record-only leaves the ceiling as the only requirement that can fail.
L31_IDLE_FAULT_REPORT = build/signoff/idle_power_revc_lp_fault.rpt

idle-power-revc-lp-fault:
	! python3 scripts/idle_power --report $(L31_IDLE_FAULT_REPORT) --labels "release 3.0" "release 3.0" --record-only \
	    --max-mw $(L31_IDLE_CEILING_MW) --pair C build/signoff/denc_900_revc_idle build/signoff/denc_900_revc_idle \
	    > /dev/null
	grep '^FAIL C: idle power 70.364 mW, above the ceiling of 38.000 mW$$' $(L31_IDLE_FAULT_REPORT)

# Release 3.1's probe bench: the locked probe bench with release 1.1's patch
# and then release 3.1's, applied to a copy in $(R31_TB_DIR), so that release
# 2.1's benches stay as they are. Release 3.1's patch checks every macro's
# clock pin against its wrapper's ce on every edge, in every run. In four
# states it also makes each macro's read data unknown after every edge
# without access, as release 3.0's macro model did, which two states cannot.
R31_TB_DIR = $(R31)/tb
R31_TB_PATCHES = $(sort $(wildcard eco/release31/tb/*.patch))
R31_PROBE_DIR = $(R31)/probe
R31_PROBE_FAULT_DIR = $(R31)/probe_fault
R31_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("design_900_revc_lp.json"))["clocks"][0]["period_ns"])')

.PHONY: tb-31 probe-31 probe-31-fault

tb-31: $(R31)/tb.done

$(R31)/tb.key: FORCE
	$(call content_key,tb/denc_probe_tb.sv $(ECO_TB_PATCHES) $(R31_TB_PATCHES),)

$(R31)/tb.done: $(R31)/tb.key
	@test -n "$(R31_TB_PATCHES)"
	rm -rf $(R31_TB_DIR) && mkdir -p $(R31_TB_DIR)
	cp tb/denc_probe_tb.sv $(R31_TB_DIR)/
	@for patch in $(ECO_TB_PATCHES) $(R31_TB_PATCHES); do \
	    echo "tb-31: $$patch"; \
	    patch -d $(R31_TB_DIR) -p2 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

# Patched probe bench on release 3.1's RTL, in Verilator and in four states.
# The file list is release 3.1's bench list with the probe bench in place of
# the port bench. A run passes as in the other probe targets, and only when
# its log also holds the access count of all 14 macros and, in four states,
# the count of edges with unknown read data of all 14, or in two states the
# line that says the read data are held.
probe-31: $(R31_PROBE_DIR)/probe.done

$(R31_PROBE_DIR)/probe.f: $(R31)/rtl.done $(R21)/tb.done $(R31)/tb.done FORCE
	@mkdir -p $(R31_PROBE_DIR)/lists
	@python3 -c "$$BENCH_LISTS" $(R31_PROBE_DIR)/lists design_900_revc_lp.json
	@{ grep -v '/denc_tb\.sv$$' $(R31_PROBE_DIR)/lists/bench.f; echo $(R31_TB_DIR)/denc_probe_tb.sv; } > $@
	@printf '+test=%s +period_ns=$(R31_PERIOD_NS)\n' $(PROBE_RUNS) > $(R31_PROBE_DIR)/runs.txt

$(R31_PROBE_DIR)/probe.key: $(R31_PROBE_DIR)/probe.f FORCE
	$(call content_key,$$(cat $<) $< $(R31_PROBE_DIR)/runs.txt,THREADS=$(THREADS),verilator --version; $(FOUR_STATE_VERSION))

$(R31_PROBE_DIR)/compile.done: $(R31_PROBE_DIR)/probe.key
	$(call eco_compile,$(R31_PROBE_DIR),$(R31_PROBE_DIR)/probe.f,denc_probe_tb)
	touch $@

$(R31_PROBE_DIR)/probe.done: $(R31_PROBE_DIR)/compile.done
	rm -f $(R31_PROBE_DIR)/*_state.*.log
	@passed=0; failed=0; \
	$(call eco_runs,probe-31,$(R31_PROBE_DIR),$(R31_PROBE_DIR)/obj/Vdenc_probe_tb,$(R31_PROBE_DIR)/probe.f,denc_probe_tb,two_state four_state,$(R31_PROBE_DIR)/runs.txt); \
	for log in $(R31_PROBE_DIR)/*_state.*.log; do \
	    counted=$$(grep -c '^macro clock: u_.* ce high on ' $$log); \
	    if [ $$counted -ne 14 ]; then \
	        echo "probe-31: $$log counts $$counted macros, expected 14"; failed=$$((failed + 1)); \
	    fi; \
	    case $$log in \
	        */four_state.*) \
	            counted=$$(grep -c '^stale read: u_.* read data unknown on ' $$log); \
	            if [ "$$counted" != 14 ]; then \
	                echo "probe-31: $$log makes $$counted macros' read data unknown, expected 14"; failed=$$((failed + 1)); \
	            fi;; \
	        *) \
	            grep -q '^stale read: two states, read data held ' $$log \
	                || { echo "probe-31: $$log does not say that read data are held"; failed=$$((failed + 1)); };; \
	    esac; \
	done; \
	grep '^macro clock: ' $(R31_PROBE_DIR)/two_state.gating.log; \
	grep '^stale read: ' $(R31_PROBE_DIR)/four_state.gating.log; \
	echo "probe-31: $$passed passed, $$failed failed"; \
	[ $$passed -gt 0 ] && [ $$failed -eq 0 ]
	touch $@

# Faults that release 3.1's probe bench must catch. Each builds the bench on a
# changed file list. For the first two, every probe run in Verilator must fail
# with an error for each macro whose clock runs on edges with ce low, and none
# for the others: the bank wrapper's gate enable tied high on a copy of
# release 3.1's RTL names the eight banks alone, and release 2.1's RTL, which
# has no macro gates, names all 14 macros. The third is seen by the unknown
# read data alone.
R31_PROBE_FAULTS = bank_gate_open release21 stale_read
R31_BANKS = $(foreach lane,0 1 2 3,u_lane$(lane)/u_bank_even u_lane$(lane)/u_bank_odd)
R31_SMALL_MACROS = $(foreach index,0 1 2 3,u_lookup/u_index$(index)) u_trace/u_trace0 u_trace/u_trace1

.PHONY: $(addprefix probe-31-fault-,$(R31_PROBE_FAULTS))

# $(call r31_probe_fault_runs,folder,macros named,macros not named)
define r31_probe_fault_runs
for run in $(PROBE_RUNS); do \
    log=$(1)/$$run.log; \
    if $(1)/obj/Vdenc_probe_tb +test=$$run +period_ns=$(R31_PERIOD_NS) > $$log 2>&1; then \
        echo "probe-31-fault: $$run passed on $(1)"; exit 1; \
    fi; \
    grep 'ERROR macro clock: ' $$log | sed "s/^/$$run: /"; \
    for macro in $(2); do \
        grep -q "ERROR macro clock: $$macro clock rose at edge [0-9]* with ce low" $$log \
            || { echo "probe-31-fault: $$run names no fault of $$macro"; exit 1; }; \
    done; \
    for macro in $(3); do \
        if grep -q "ERROR macro clock: $$macro " $$log; then echo "probe-31-fault: $$run names $$macro"; exit 1; fi; \
    done; \
done
endef

probe-31-fault-bank_gate_open: $(R31_PROBE_DIR)/probe.f
	rm -rf $(R31_PROBE_FAULT_DIR)/bank_gate_open && mkdir -p $(R31_PROBE_FAULT_DIR)/bank_gate_open
	sed -f tests/cases/release31_bank_gate_open.sed $(R31_RTL_DIR)/denc_ram_64x256.v \
	    > $(R31_PROBE_FAULT_DIR)/bank_gate_open/denc_ram_64x256.v
	! cmp -s $(R31_RTL_DIR)/denc_ram_64x256.v $(R31_PROBE_FAULT_DIR)/bank_gate_open/denc_ram_64x256.v
	sed 's|^$(R31_RTL_DIR)/denc_ram_64x256\.v$$|$(R31_PROBE_FAULT_DIR)/bank_gate_open/denc_ram_64x256.v|' \
	    $(R31_PROBE_DIR)/probe.f > $(R31_PROBE_FAULT_DIR)/bank_gate_open/probe.f
	grep -q '^$(R31_PROBE_FAULT_DIR)/bank_gate_open/denc_ram_64x256\.v$$' $(R31_PROBE_FAULT_DIR)/bank_gate_open/probe.f
	$(call eco_compile,$(R31_PROBE_FAULT_DIR)/bank_gate_open,$(R31_PROBE_FAULT_DIR)/bank_gate_open/probe.f,denc_probe_tb)
	@$(call r31_probe_fault_runs,$(R31_PROBE_FAULT_DIR)/bank_gate_open,$(R31_BANKS),$(R31_SMALL_MACROS))

probe-31-fault-release21: $(R31_PROBE_DIR)/probe.f $(R21)/rtl.done
	rm -rf $(R31_PROBE_FAULT_DIR)/release21 && mkdir -p $(R31_PROBE_FAULT_DIR)/release21
	sed 's|^$(R31_RTL_DIR)/|$(R21_RTL_DIR)/|' $(R31_PROBE_DIR)/probe.f > $(R31_PROBE_FAULT_DIR)/release21/probe.f
	! grep -q '^$(R31_RTL_DIR)/' $(R31_PROBE_FAULT_DIR)/release21/probe.f
	grep -q '^$(R21_RTL_DIR)/denc_ram_64x256\.v$$' $(R31_PROBE_FAULT_DIR)/release21/probe.f
	$(call eco_compile,$(R31_PROBE_FAULT_DIR)/release21,$(R31_PROBE_FAULT_DIR)/release21/probe.f,denc_probe_tb)
	@$(call r31_probe_fault_runs,$(R31_PROBE_FAULT_DIR)/release21,$(R31_BANKS) $(R31_SMALL_MACROS),)

# A copy of release 3.1's lane that compares, on a second beat, the rows its
# banks hold from the first beat without reading them. Its ports are those of
# release 3.1's RTL, so both runs in Verilator must pass, and both runs in four
# states must fail where the unknown rows reach the parse's lane result check.
R31_STALE_DIR = $(R31_PROBE_FAULT_DIR)/stale_read

probe-31-fault-stale_read: $(R31_PROBE_DIR)/probe.f
	rm -rf $(R31_STALE_DIR) && mkdir -p $(R31_STALE_DIR)
	sed -f tests/cases/release31_stale_read.sed $(R31_RTL_DIR)/denc_lane.v > $(R31_STALE_DIR)/denc_lane.v
	test $$(grep -c '\.ce    (write_[a-z]* | read & ~second),' $(R31_STALE_DIR)/denc_lane.v) -eq 2
	sed 's|^$(R31_RTL_DIR)/denc_lane\.v$$|$(R31_STALE_DIR)/denc_lane.v|' $(R31_PROBE_DIR)/probe.f > $(R31_STALE_DIR)/probe.f
	grep -q '^$(R31_STALE_DIR)/denc_lane\.v$$' $(R31_STALE_DIR)/probe.f
	$(call eco_compile,$(R31_STALE_DIR),$(R31_STALE_DIR)/probe.f,denc_probe_tb)
	@for run in $(PROBE_RUNS); do \
	    log=$(R31_STALE_DIR)/two_state.$$run.log; \
	    $(R31_STALE_DIR)/obj/Vdenc_probe_tb +test=$$run +period_ns=$(R31_PERIOD_NS) > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 0 ] || [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	        echo "probe-31-fault: two_state $$run failed on stale_read (exit $$status, $$log), expected a pass"; exit 1; \
	    fi; \
	    echo "two_state $$run: BENCH PASS"; \
	    log=$(R31_STALE_DIR)/four_state.$$run.log; \
	    if $(call FOUR_STATE,$(R31_STALE_DIR)/probe.f,denc_probe_tb,+test=$$run +period_ns=$(R31_PERIOD_NS)) > $$log 2>&1; then \
	        echo "probe-31-fault: four_state $$run passed on stale_read"; exit 1; \
	    fi; \
	    grep -m 1 'lane [0-3] result out of range at position ' $$log | sed "s/^/four_state $$run: /"; \
	    grep -q 'lane [0-3] result out of range at position ' $$log \
	        || { echo "probe-31-fault: four_state $$run shows no unknown lane result ($$log)"; exit 1; }; \
	    grep '^BENCH FAIL ' $$log | sed "s/^/four_state $$run: /"; \
	    grep -q '^BENCH FAIL ' $$log || { echo "probe-31-fault: four_state $$run ends without BENCH FAIL ($$log)"; exit 1; }; \
	done

# Every fault target, each run even when one before it fails
probe-31-fault:
	@passed=0; failed=0; \
	for fault in $(R31_PROBE_FAULTS); do \
	    if $(MAKE) --no-print-directory probe-31-fault-$$fault; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); echo "probe-31-fault: $$fault not caught"; \
	    fi; \
	done; \
	echo "probe-31-fault: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Release 3.1's gate paths: each macro gate's arrivals, enable slack, read
# path and hold into the macro, with the lane compare path in full
.PHONY: gate-paths-revc-lp

gate-paths-revc-lp: $(L31)/final.odb
	$(call L31_STAGE,flow/gate_paths.tcl,gate_paths) > /dev/null 2>&1 || { tail -30 $(L31)/gate_paths.log; exit 1; }
	@cat $(L31)/gate_paths.rpt

# The same table of release 3.0's ungated macros, for comparison
.PHONY: gate-paths-revc

gate-paths-revc: $(R3)/final.odb
	$(call R3_STAGE,flow/gate_paths.tcl,gate_paths) > /dev/null 2>&1 || { tail -30 $(R3)/gate_paths.log; exit 1; }
	@cat $(R3)/gate_paths.rpt

# Release 3.1's final netlist against release 3.0's, register by register,
# with scan_en held at 0 and scan_out taken off both. The macro clock gates
# and clock pins of the left-out list are the only points left out. The
# preparation fails on a listed point that either netlist lacks, and in the
# gated copy it replaces each listed gate by a connection from its clock
# input to its output, so that each macro clock pin is compared as an open
# gate drives it and any other difference, an unlisted gate among them,
# fails the proof.
L31_NETLIST = $(L31)/final.v
L31_LEFT_OUT = eco/release31/left_out.txt
L31_EQ_DIR = $(L31)/equivalence_c
L31_EQ_FAULT_DIR = $(L31)/equivalence_c_fault
L31_POINTS = python3 scripts/macro_gate_points.py --platform $(FLOW_HOME)/platforms/asap7
L31_POINT_INPUTS = scripts/macro_gate_points.py scripts/flat_netlist.py

# $(call L31_EQ_INPUTS,folder,gated netlist,left-out list)
define L31_EQ_INPUTS
mkdir -p $(1)/in $(1)/golden/in $(1)/candidate/in
$(call EQ_NETLIST_IN,$(1)/golden,$(R3)/final.v)
$(call EQ_NETLIST_IN,$(1)/candidate,$(2))
$(L31_POINTS) $(1)/golden/in/net.v $(1)/in/golden.v --role golden --points $(3) --report $(1)/golden_points.tsv
$(L31_POINTS) $(1)/candidate/in/net.v $(1)/in/candidate.v --role candidate --points $(3) --report $(1)/candidate_points.tsv
$(call EQ_PAIR_JOB,$(1))
endef

.PHONY: equivalence-revc-lp equivalence-revc-lp-fault

equivalence-revc-lp: $(L31_EQ_DIR)/passed

$(L31_EQ_DIR)/equivalence.key: $(L31)/final.odb $(R3)/final.odb FORCE
	$(call content_key,$(R3)/final.v $(L31_NETLIST) $(L31_LEFT_OUT) $(L31_POINT_INPUTS) $(EQ_INPUTS) $(EQ_PAIR_INPUTS),$(call EQ_PAIR_JOB,$(L31_EQ_DIR)),$(EQUIVALENCE_VERSION))

$(L31_EQ_DIR)/passed: $(L31_EQ_DIR)/equivalence.key
	rm -rf $(L31_EQ_DIR)/in $(L31_EQ_DIR)/golden $(L31_EQ_DIR)/candidate $(L31_EQ_DIR)/passed
	$(call L31_EQ_INPUTS,$(L31_EQ_DIR),$(L31_NETLIST),$(L31_LEFT_OUT))
	$(call EQ_PAIR,$(L31_EQ_DIR)) > $(L31_EQ_DIR)/equivalence.out 2>&1 || { tail -5 $(L31_EQ_DIR)/equivalence.out; exit 1; }
	@tail -1 $(L31_EQ_DIR)/equivalence.out
	touch $@

# The same proof on three bad inputs, each of which must fail it: lane 2's
# odd bank with its write enable on its ce_in pin, a left-out list that
# names a gate no netlist has, and a list without trace macro 1's line
equivalence-revc-lp-fault: $(L31)/final.odb $(R3)/final.odb
	rm -rf $(L31_EQ_FAULT_DIR) && mkdir -p $(L31_EQ_FAULT_DIR)/moved $(L31_EQ_FAULT_DIR)/renamed $(L31_EQ_FAULT_DIR)/unlisted
	sed -f tests/cases/release31_ce_moved.sed $(L31_NETLIST) > $(L31_EQ_FAULT_DIR)/moved/gated.v
	! cmp -s $(L31_NETLIST) $(L31_EQ_FAULT_DIR)/moved/gated.v
	$(call L31_EQ_INPUTS,$(L31_EQ_FAULT_DIR)/moved,$(L31_EQ_FAULT_DIR)/moved/gated.v,$(L31_LEFT_OUT))
	! $(call EQ_PAIR,$(L31_EQ_FAULT_DIR)/moved) > $(L31_EQ_FAULT_DIR)/moved/equivalence.out 2>&1
	grep -q 'u_lane2/u_bank_odd/u_ram' $(L31_EQ_FAULT_DIR)/moved/equivalence.out

	sed -f tests/cases/release31_gate_renamed.sed $(L31_LEFT_OUT) > $(L31_EQ_FAULT_DIR)/renamed/left_out.txt
	! cmp -s $(L31_LEFT_OUT) $(L31_EQ_FAULT_DIR)/renamed/left_out.txt
	mkdir -p $(L31_EQ_FAULT_DIR)/renamed/candidate/in
	$(call EQ_NETLIST_IN,$(L31_EQ_FAULT_DIR)/renamed/candidate,$(L31_NETLIST))
	! $(L31_POINTS) $(L31_EQ_FAULT_DIR)/renamed/candidate/in/net.v $(L31_EQ_FAULT_DIR)/renamed/candidate.v --role candidate \
	    --points $(L31_EQ_FAULT_DIR)/renamed/left_out.txt --report $(L31_EQ_FAULT_DIR)/renamed/candidate_points.tsv \
	    > $(L31_EQ_FAULT_DIR)/renamed/points.out 2>&1
	grep -q '^FAIL candidate u_lane0/u_bank_even/u_ram/clk (u_lane0/u_bank_even/u_gate/u_icg): the gate is not in the netlist' \
	    $(L31_EQ_FAULT_DIR)/renamed/points.out

	sed -f tests/cases/release31_gate_unlisted.sed $(L31_LEFT_OUT) > $(L31_EQ_FAULT_DIR)/unlisted/left_out.txt
	! cmp -s $(L31_LEFT_OUT) $(L31_EQ_FAULT_DIR)/unlisted/left_out.txt
	$(call L31_EQ_INPUTS,$(L31_EQ_FAULT_DIR)/unlisted,$(L31_NETLIST),$(L31_EQ_FAULT_DIR)/unlisted/left_out.txt)
	! $(call EQ_PAIR,$(L31_EQ_FAULT_DIR)/unlisted) > $(L31_EQ_FAULT_DIR)/unlisted/equivalence.out 2>&1
	grep -q 'u_trace/u_trace1/u_ram' $(L31_EQ_FAULT_DIR)/unlisted/equivalence.out
	@echo "equivalence-revc-lp-fault: the proof fails on all three bad inputs"

# Equivalence of release 3.1's placed netlist with its RTL
L31_RTL_EQ_DIR = $(L31)/equivalence_rtl

.PHONY: equivalence-place-revc-lp

equivalence-place-revc-lp: $(L31_RTL_EQ_DIR)/passed

$(L31_RTL_EQ_DIR)/equivalence.key: $(L31)/place.odb FORCE
	$(call content_key,$(L31)/place.v $(R31)/synth.v $(R31_RTL) $(EQ_INPUTS),$(call REFERENCE_IN,$(L31_RTL_EQ_DIR),$(R31_RTL)),$(SYNTHESIS_VERSION); $(EQUIVALENCE_VERSION))

$(L31_RTL_EQ_DIR)/passed: $(L31_RTL_EQ_DIR)/equivalence.key
	rm -rf $(L31_RTL_EQ_DIR)/in && mkdir -p $(L31_RTL_EQ_DIR)/in
	$(call REFERENCE_IN,$(L31_RTL_EQ_DIR),$(R31_RTL)) > $(L31_RTL_EQ_DIR)/reference.log 2>&1 || { tail -30 $(L31_RTL_EQ_DIR)/reference.log; exit 1; }
	$(call EQ_NETLIST_IN,$(L31_RTL_EQ_DIR),$(L31)/place.v)
	cp -r $(R31)/synth_stages $(L31_RTL_EQ_DIR)/in/stages
	$(call EQ_JOB_IN,$(L31_RTL_EQ_DIR))
	$(call EQUIVALENCE_IN,$(L31_RTL_EQ_DIR)) > $(L31_RTL_EQ_DIR)/equivalence.out 2>&1 || { tail -5 $(L31_RTL_EQ_DIR)/equivalence.out; exit 1; }
	@tail -1 $(L31_RTL_EQ_DIR)/equivalence.out
	touch $@

# Sign-off's function checks of release 3.1, on its RTL and release 2.1's bench
.PHONY: ci-signoff-revc-lp

ci-signoff-revc-lp: $(R31)/rtl.done $(R21)/tb.done
	signoff run signoff/denc_900_revc_lp.toml --only lock,design,bench,mutants,coverage -j $(THREADS) \
	    --out build/signoff/ci_revc_lp

# The gate proof on release 3.1's final netlist, with scan_en at 0. Each
# listed macro's gate is found from the macro's clock net, which must have
# exactly one driver, a clock gate that drives that pin alone, with CLK on
# the clk tree and SE on scan_en through buffers and an even number of
# inverters. Its ENA must equal the macro's ce_in, and ce_in must take both
# values. The proof is combinational, with every register output, macro
# output and input port free, so it covers every reachable state. The
# registers', gates' and macros' libraries are read as boxes and the others
# with their functions.
L31_GATE_DIR = $(L31)/gate_proof
L31_GATE_FAULT_DIR = $(L31)/gate_proof_fault
GATE_PROOF_BOXES = $(foreach lib,$(SLOW_LIBS),$(if $(findstring _SEQ_,$(lib))$(findstring fakeram,$(lib)),$(lib)))
GATE_PROOF_CELLS = $(filter-out $(GATE_PROOF_BOXES),$(SLOW_LIBS))
GATE_PROOF = python3 scripts/gate_proof.py --points $(L31_LEFT_OUT) --platform $(FLOW_HOME)/platforms/asap7 \
    --cells $(GATE_PROOF_CELLS) --boxes $(GATE_PROOF_BOXES)
GATE_PROOF_INPUTS = scripts/gate_proof.py scripts/macro_gate_points.py scripts/flat_netlist.py $(L31_LEFT_OUT)

.PHONY: gate-proof-revc-lp gate-proof-revc-lp-fault

gate-proof-revc-lp: $(L31_GATE_DIR)/passed

$(L31_GATE_DIR)/gate_proof.key: $(L31)/final.odb FORCE
	$(call content_key,$(L31_NETLIST) $(GATE_PROOF_INPUTS),$(GATE_PROOF),yosys -V)

$(L31_GATE_DIR)/passed: $(L31_GATE_DIR)/gate_proof.key
	rm -f $@
	$(GATE_PROOF) --netlist $(L31_NETLIST) --work $(L31_GATE_DIR) --report $(L31_GATE_DIR)/gate_proof.rpt \
	    > $(L31_GATE_DIR)/gate_proof.out 2>&1 || { cat $(L31_GATE_DIR)/gate_proof.out; exit 1; }
	@cat $(L31_GATE_DIR)/gate_proof.out
	touch $@

# $(call GATE_PROOF_FAULT,case): the proof on a copy of the netlist that the
# case's sed script changes, which must fail
define GATE_PROOF_FAULT
mkdir -p $(L31_GATE_FAULT_DIR)/$(1)
sed -f tests/cases/release31_gate_$(1).sed $(L31_NETLIST) > $(L31_GATE_FAULT_DIR)/$(1)/gated.v
! cmp -s $(L31_NETLIST) $(L31_GATE_FAULT_DIR)/$(1)/gated.v
! $(GATE_PROOF) --netlist $(L31_GATE_FAULT_DIR)/$(1)/gated.v --work $(L31_GATE_FAULT_DIR)/$(1) \
    --report $(L31_GATE_FAULT_DIR)/$(1)/gate_proof.rpt > $(L31_GATE_FAULT_DIR)/$(1)/gate_proof.out 2>&1
@grep '^FAIL ' $(L31_GATE_FAULT_DIR)/$(1)/gate_proof.out
endef

# Four bad copies, each of which must fail on its own macros alone: trace
# macro 1's gate on trace macro 0's enable, lane 1's even bank gate on an OR
# of its ce and lane 0's, the outputs of lane 1's odd and lane 2's even bank
# gates swapped, and the test enable of trace macro 0's gate tied to 1 and
# of lane 3's odd bank gate to a tie cell
gate-proof-revc-lp-fault: $(L31)/final.odb
	rm -rf $(L31_GATE_FAULT_DIR) && mkdir -p $(L31_GATE_FAULT_DIR)
	$(call GATE_PROOF_FAULT,enable_cut)
	grep -q '^FAIL u_trace/u_trace1/u_ram: equality FAIL ' $(L31_GATE_FAULT_DIR)/enable_cut/gate_proof.out
	test "$$(grep -c '^PASS ' $(L31_GATE_FAULT_DIR)/enable_cut/gate_proof.out)" -eq 13

	$(call GATE_PROOF_FAULT,enable_ored)
	grep -q '^FAIL u_lane1/u_bank_even/u_ram: equality FAIL .*; structure PASS ' \
	    $(L31_GATE_FAULT_DIR)/enable_ored/gate_proof.out
	test "$$(grep -c '^PASS ' $(L31_GATE_FAULT_DIR)/enable_ored/gate_proof.out)" -eq 13

	$(call GATE_PROOF_FAULT,outputs_swapped)
	grep -q '^FAIL u_lane1/u_bank_odd/u_ram: equality FAIL .*; gate u_lane2/u_bank_even/u_clock_gate/u_icg;' \
	    $(L31_GATE_FAULT_DIR)/outputs_swapped/gate_proof.out
	grep -q '^FAIL u_lane2/u_bank_even/u_ram: equality FAIL .*; gate u_lane1/u_bank_odd/u_clock_gate/u_icg;' \
	    $(L31_GATE_FAULT_DIR)/outputs_swapped/gate_proof.out
	test "$$(grep -c '^PASS ' $(L31_GATE_FAULT_DIR)/outputs_swapped/gate_proof.out)" -eq 12

	$(call GATE_PROOF_FAULT,test_enable_tied)
	grep -q "^FAIL u_trace/u_trace0/u_ram: equality PASS .*; structure FAIL (SE is tied to 1'b1)" \
	    $(L31_GATE_FAULT_DIR)/test_enable_tied/gate_proof.out
	grep -q '^FAIL u_lane3/u_bank_odd/u_ram: equality PASS .*; structure FAIL (SE stops at net .*TIEHIx1_' \
	    $(L31_GATE_FAULT_DIR)/test_enable_tied/gate_proof.out
	test "$$(grep -c '^PASS ' $(L31_GATE_FAULT_DIR)/test_enable_tied/gate_proof.out)" -eq 12
	@echo "gate-proof-revc-lp-fault: the proof fails on all four bad copies"

# Release 4.0: revision D, memory parity
# Release 3.1's function with parity on every macro word (specification,
# "Revision D, memory parity (release 4.0)"). The RTL is release 3.1's
# patched copy with release 4.0's patches, synthesized at the 900 MHz grade's
# constraints and laid out by revision C's scripts and settings with
# revision D's own: a die of 248.616 x 155.25 um under the 38,600 um2 goal,
# the eight parity macros side by side at the lane channels' mouths with a
# grid of their own, and the M5 straps moved so that two of each net cross
# every index and trace macro. The west, north and south pins keep revision
# C's places along their edges, and the operation pins go south of the trace
# stack in revision C's order.
R40 = build/release40
R40_PATCHES = $(sort $(wildcard eco/release40/*.patch))
R40_RTL_DIR = $(R40)/rtl
# The patch may add files, so the list is read once the copy exists
R40_RTL = $(sort $(wildcard $(R40_RTL_DIR)/*.v))
L40 = build/denc_900_revd

.PHONY: rtl-40 synth-40

rtl-40: $(R40)/rtl.done

$(R40)/rtl.key: FORCE
	$(call content_key,$(RTL) $(wildcard rtl/sim/*.v) $(ECO_PATCHES) $(R21_PATCHES) $(R31_PATCHES) $(R40_PATCHES),)

$(R40)/rtl.done: $(R40)/rtl.key
	@test -n "$(R40_PATCHES)"
	rm -rf $(R40_RTL_DIR) && mkdir -p $(R40_RTL_DIR)
	cp -r rtl/. $(R40_RTL_DIR)/
	@for patch in $(ECO_PATCHES) $(R21_PATCHES) $(R31_PATCHES) $(R40_PATCHES); do \
	    echo "rtl-40: $$patch"; \
	    patch -d $(R40_RTL_DIR) -p2 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

synth-40: $(R40)/synth.v

$(R40)/synth.key: $(R40)/rtl.done FORCE
	$(call content_key,$(R40_RTL) $(subst $(comma), ,$(G9_SYNTH_SDC)) tools/synth.tcl,$(call SYNTHESIZE_GRADE,$(R40),$(R40_RTL),$(G9_SYNTH_SDC)),$(SYNTHESIS_VERSION))

$(R40)/synth.v: $(R40)/synth.key
	$(call SYNTHESIZE_GRADE,$(R40),$(R40_RTL),$(G9_SYNTH_SDC)) > $(R40)/synth.log 2>&1 || { tail -30 $(R40)/synth.log; exit 1; }
	@cat $(R40)/synth_figures.txt

# Layout settings by stage: revision C's and release 3.1's, with revision D's
# die, strap offset, parity macro places and parity macro grid
L40_SET_floorplan = DIE_WIDTH=248.616 DIE_HEIGHT=155.25 PINS_FROM=$(G9_PINS) PINS_FROM_EDGES="west north south" \
    TRACE_COLUMN=north-east PDN_M5_OFFSET=4.332 PARITY_MACROS=mouth PDN_NARROW_MACROS=fakeram7_64x21
L40_SET_place = $(L31_SET_place)
L40_SET_cts = $(L31_SET_cts)
L40_SET_eco = $(L31_SET_eco)
L40_STAGE = $(L40_SET_$(2)) $(call LAYOUT_STAGE_GRADE,$(1),$(L40)/$(2).log,$(L40),$(R40)/synth.v,$(G9_SDC))

.PHONY: floorplan-revd place-revd cts-revd route-revd eco-revd final-revd

# $(call l40_stage,stage,script,database read,more inputs)
define l40_stage
$(L40)/$(1).key: $(3) $(4) FORCE
	$$(call content_key,$(call stage_scripts,$(2)) $(G9_SDC) $(3) $(4),$$(call L40_STAGE,$(2),$(1)),$(LAYOUT_VERSION))

$(L40)/$(1).odb: $(L40)/$(1).key
	$$(call L40_STAGE,$(2),$(1)) > /dev/null 2>&1 || { tail -30 $(L40)/$(1).log; exit 1; }
endef

$(eval $(call l40_stage,floorplan,flow/floorplan.tcl,$(R40)/synth.v,$(G9_PINS)))
$(eval $(call l40_stage,scan,flow/scan_insert.tcl,$(L40)/floorplan.odb))
$(eval $(call l40_stage,place,flow/place.tcl,$(L40)/scan.odb))
$(eval $(call l40_stage,cts,flow/cts.tcl,$(L40)/place.odb))
$(eval $(call l40_stage,route,flow/route.tcl,$(L40)/cts.odb))
$(eval $(call l40_stage,eco,flow/eco.tcl,$(L40)/route.odb))
$(eval $(call l40_stage,final,flow/final.tcl,$(L40)/eco.odb))

floorplan-revd: $(L40)/floorplan.odb

place-revd: $(L40)/place.odb

cts-revd: $(L40)/cts.odb

route-revd: $(L40)/route.odb

eco-revd: $(L40)/eco.odb

final-revd: $(L40)/final.odb

# The outline's global route before placement, as for revision C, with the
# channel mouths that hold the parity macros among the zones, and a picture
# of the congestion of the same placement routed again by OpenROAD's router
.PHONY: outline-route-revd picture-revd

outline-route-revd: $(L40)/outline_route.rpt $(L40)/outline_congestion.png

$(L40)/outline.key: $(L40)/scan.odb FORCE
	$(call content_key,$(call stage_scripts,flow/outline_route.tcl) scripts/outline_zones.py $(L40)/scan.odb,$(call L40_STAGE,flow/outline_route.tcl,outline),$(LAYOUT_VERSION))

$(L40)/outline_route.rpt: $(L40)/outline.key
	$(call L40_STAGE,flow/outline_route.tcl,outline) > /dev/null 2>&1 || { tail -30 $(L40)/outline.log; exit 1; }
	@grep -A12 "Final congestion report" $(L40)/outline.log
	python3 scripts/outline_zones.py --zones $(L40)/outline_zones.tsv --guides $(L40)/outline.guide \
	    --congestion $(L40)/outline_congestion.rpt --report $@

$(L40)/outline_congestion.png: $(L40)/outline_route.rpt flow/congestion_picture.tcl
	RESULTS_DIR=$(L40) PICTURE=$@ PICTURE_WIDTH=1400 QT_QPA_PLATFORM=offscreen \
	    openroad -gui -exit -no_splash flow/congestion_picture.tcl > $(L40)/congestion_picture.log 2>&1
	test -s $@

# The same global route of the placed layout as it stands, for the
# placement trial's overflow, with each zone's use of its tracks
.PHONY: place-route-revd

place-route-revd: $(L40)/place.odb
	OUTLINE_STAGE=place $(call L40_STAGE,flow/outline_route.tcl,place_route) > /dev/null 2>&1 \
	    || { tail -30 $(L40)/place_route.log; exit 1; }
	@grep -A12 "Final congestion report" $(L40)/place_route.log
	python3 scripts/outline_zones.py --zones $(L40)/place_route_zones.tsv --guides $(L40)/place_route.guide \
	    --congestion $(L40)/place_route_congestion.rpt --report $(L40)/place_route.rpt

# Picture of revision D's routed layout
picture-revd: $(L40)/final.odb
	mkdir -p $(PICTURES_DIR)
	RESULTS_DIR=$(L40) STAGE=final PICTURE=$(PICTURES_DIR)/final_revd.png PICTURE_WIDTH=560 DENSITY_GRID=2 $(DRAW) \
	    > $(PICTURES_DIR)/final_revd.log 2>&1

# Floorplan and scan targets of revision D: the die under its area goal and
# its aspect, the 22 macros with the parity macros at the channel mouths, the
# west and south pins at revision C's places, the north pins at their x on the
# new north edge, the east pins in revision C's order, and every spare in
# place. Revision C's west, south and east pins are revision A's, so the
# placed layout is held to revision A's floorplan, which CI builds anyway.
L40_SPARES = 476
L40_FLOORPLAN_FAULT_DIR = $(L40)/check_floorplan_fault

.PHONY: check-floorplan-revd check-floorplan-place-revd check-floorplan-revd-fault

check-floorplan-revd: $(L40)/final.odb $(R3)/final.odb
	python3 scripts/check_floorplan.py --results $(L40) --def $(L40)/final.def --revision d \
	    --kept $(R3)/final.def --spares $(L40_SPARES)

check-floorplan-place-revd: $(L40)/place.odb
	python3 scripts/check_floorplan.py --results $(L40) --revision d --kept $(BUILD)/floorplan.def \
	    --spares $(L40_SPARES)

# The fault target moves one south pin, turns one parity macro and moves
# another out of its mouth in a copy of the placed DEF, and passes only when
# the check fails on all three
check-floorplan-revd-fault: $(L40)/place.odb
	mkdir -p $(L40_FLOORPLAN_FAULT_DIR)
	sed -f tests/cases/revd_place_faults.sed $(L40)/place.def > $(L40_FLOORPLAN_FAULT_DIR)/place.def
	! python3 scripts/check_floorplan.py --results $(L40) --def $(L40_FLOORPLAN_FAULT_DIR)/place.def --revision d \
	    --kept $(BUILD)/floorplan.def --spares $(L40_SPARES) > $(L40_FLOORPLAN_FAULT_DIR)/check.out
	grep -q '^FAIL kept pins: lite_araddr\[2\] is' $(L40_FLOORPLAN_FAULT_DIR)/check.out
	grep -q '^FAIL orientation: u_lane3/u_parity_even/u_ram is FN' $(L40_FLOORPLAN_FAULT_DIR)/check.out
	grep -q '^FAIL parity macros: u_lane0/u_parity_odd/u_ram at y 40.000 um is within a halo' \
	    $(L40_FLOORPLAN_FAULT_DIR)/check.out

# Straps on every macro: at least two M5 straps of each net, counted from the
# floorplan's DEF and equal to the grid stage's own report. The fault target
# takes two VSS straps off one parity macro in a copy, and passes only when
# the check fails on that macro and net alone.
L40_STRAPS_FAULT_DIR = $(L40)/check_straps_fault

.PHONY: check-straps-revd check-straps-revd-fault

check-straps-revd: $(L40)/floorplan.odb
	python3 scripts/check_straps.py $(L40)/floorplan.def --report $(L40)/macro_straps.rpt

check-straps-revd-fault: $(L40)/floorplan.odb
	mkdir -p $(L40_STRAPS_FAULT_DIR)
	sed -f tests/cases/revd_parity_straps_cut.sed $(L40)/floorplan.def > $(L40_STRAPS_FAULT_DIR)/floorplan.def
	! python3 scripts/check_straps.py $(L40_STRAPS_FAULT_DIR)/floorplan.def > $(L40_STRAPS_FAULT_DIR)/check.out
	grep -q '^FAIL u_lane2/u_parity_odd/u_ram (fakeram7_64x21) VSS: 1 straps' $(L40_STRAPS_FAULT_DIR)/check.out
	test "$$(grep -c '^FAIL ' $(L40_STRAPS_FAULT_DIR)/check.out)" -eq 1

# Gate paths of the 22 macro gates, on the placed layout with ideal clocks
# and on the final layout
.PHONY: gate-paths-place-revd gate-paths-revd

gate-paths-place-revd: $(L40)/place.odb
	GATE_PATHS_STAGE=place $(call L40_STAGE,flow/gate_paths.tcl,gate_paths) > /dev/null 2>&1 \
	    || { tail -30 $(L40)/gate_paths.log; exit 1; }
	@cat $(L40)/gate_paths.rpt

gate-paths-revd: $(L40)/final.odb
	$(call L40_STAGE,flow/gate_paths.tcl,gate_paths) > /dev/null 2>&1 || { tail -30 $(L40)/gate_paths.log; exit 1; }
	@cat $(L40)/gate_paths.rpt

# Sign-off's feed points from revision D's own M9 straps, by revision A's
# rule, for its configuration's [power] sources
.PHONY: power-sources-revd

power-sources-revd: $(L40)/floorplan.odb
	python3 scripts/power_sources.py $(L40)/floorplan.def > $(L40)/power_sources.toml
	@cat $(L40)/power_sources.toml

# Release 4.0's port bench: release 2.1's patched bench with release 4.0's
# patch, applied to a copy in $(R40_TB_DIR), run on release 4.0's RTL in
# Verilator and in four states from revision D's design description
R40_TB_DIR = $(R40)/tb
R40_TB_PATCHES = $(sort $(wildcard eco/release40/tb/*.patch))
R40_BENCH_DIR = $(R40)/bench

.PHONY: tb-40 bench-40

tb-40: $(R40)/tb.done

$(R40)/tb.key: FORCE
	$(call content_key,tb/denc_tb.sv tb/denc_tb_lite.sv tb/denc_probe_tb.sv $(ECO_TB_PATCHES) $(R21_TB_PATCHES) $(R40_TB_PATCHES),)

$(R40)/tb.done: $(R40)/tb.key
	@test -n "$(R40_TB_PATCHES)"
	rm -rf $(R40_TB_DIR) && mkdir -p $(R40_TB_DIR)
	cp tb/denc_tb.sv tb/denc_tb_lite.sv tb/denc_probe_tb.sv $(R40_TB_DIR)/
	@for patch in $(ECO_TB_PATCHES) $(R21_TB_PATCHES) $(R40_TB_PATCHES); do \
	    echo "tb-40: $$patch"; \
	    patch -d $(R40_TB_DIR) -p2 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

bench-40: $(R40_BENCH_DIR)/bench.done

$(R40_BENCH_DIR)/inputs.txt: $(R40)/rtl.done $(R40)/tb.done FORCE
	@mkdir -p $(R40_BENCH_DIR)
	@python3 -c "$$BENCH_LISTS" $(R40_BENCH_DIR) design_900_revd.json

$(R40_BENCH_DIR)/bench.key: $(R40_BENCH_DIR)/inputs.txt $(BUILD)/cases.done FORCE
	$(call content_key,$$(find $$(cat $<) -type f),THREADS=$(THREADS),verilator --version; $(FOUR_STATE_VERSION))

$(R40_BENCH_DIR)/compile.done: $(R40_BENCH_DIR)/bench.key
	$(call eco_compile,$(R40_BENCH_DIR),$(R40_BENCH_DIR)/bench.f,$$(cat $(R40_BENCH_DIR)/top.txt))
	touch $@

$(R40_BENCH_DIR)/bench.done: $(R40_BENCH_DIR)/compile.done
	rm -f $(R40_BENCH_DIR)/*_state.*.log
	@passed=0; failed=0; top=$$(cat $(R40_BENCH_DIR)/top.txt); \
	$(call eco_runs,bench-40,$(R40_BENCH_DIR),$(R40_BENCH_DIR)/obj/V$$top,$(R40_BENCH_DIR)/bench.f,$$top,two_state four_state,$(R40_BENCH_DIR)/runs.txt); \
	echo "bench-40: $$passed passed, $$failed failed"; \
	[ $$passed -gt 0 ] && [ $$failed -eq 0 ]
	touch $@

# Flip tests of release 4.0's bench. The flip agent flips bits in the macro
# models' arrays, which the sign-off bench must not reach because sign-off
# also runs it on netlists. A second build adds the agent, a top-level module
# of its own, to the port bench's files and passes +flips, without which the
# bench fails every job that has flips.
R40_FLIP_DIR = $(R40)/bench_flip
R40_FLIP_TOPS = denc_tb denc_flip_agent
R40_FLIP_TESTS = +test=parity_flip,parity_flip_data +flips
R40_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("design_900_revd.json"))["clocks"][0]["period_ns"])')

bench-40: $(R40_FLIP_DIR)/bench.done

$(R40_FLIP_DIR)/inputs.txt: $(R40_BENCH_DIR)/inputs.txt
	@mkdir -p $(R40_FLIP_DIR)
	@{ cat $(R40_BENCH_DIR)/bench.f; echo $(R40_TB_DIR)/denc_flip_agent.sv; } > $(R40_FLIP_DIR)/bench.f
	@echo "$(R40_FLIP_TESTS) +period_ns=$(R40_PERIOD_NS)" > $(R40_FLIP_DIR)/runs.txt
	@{ cat $<; echo $(R40_TB_DIR)/denc_flip_agent.sv; echo $(R40_FLIP_DIR)/runs.txt; } > $@

$(R40_FLIP_DIR)/bench.key: $(R40_FLIP_DIR)/inputs.txt $(BUILD)/cases.done FORCE
	$(call content_key,$$(find $$(cat $<) -type f),THREADS=$(THREADS),verilator --version; $(FOUR_STATE_VERSION))

# With no top named, Verilator takes every module that nothing instantiates as
# a top, here the bench and the agent.
$(R40_FLIP_DIR)/compile.done: $(R40_FLIP_DIR)/bench.key
	rm -rf $(R40_FLIP_DIR)/obj && verilator --binary --timing -Wno-fatal -Wno-MULTITOP --timescale 1ns/1ps -j $(THREADS) \
	    --prefix Vdenc_tb -Mdir $(R40_FLIP_DIR)/obj -f $(R40_FLIP_DIR)/bench.f > $(R40_FLIP_DIR)/verilator.log 2>&1 \
	    || { tail -30 $(R40_FLIP_DIR)/verilator.log; exit 1; }
	touch $@

$(R40_FLIP_DIR)/bench.done: private FOUR_STATE = $(FOUR_STATE_TOPS)
$(R40_FLIP_DIR)/bench.done: $(R40_FLIP_DIR)/compile.done
	rm -f $(R40_FLIP_DIR)/*_state.*.log
	@passed=0; failed=0; \
	$(call eco_runs,bench-40 flips,$(R40_FLIP_DIR),$(R40_FLIP_DIR)/obj/Vdenc_tb,$(R40_FLIP_DIR)/bench.f,$(R40_FLIP_TOPS),two_state four_state,$(R40_FLIP_DIR)/runs.txt); \
	echo "bench-40 flips: $$passed passed, $$failed failed"; \
	[ $$passed -gt 0 ] && [ $$failed -eq 0 ]
	touch $@

# Release 4.0's bench at MATCH_LEN 16. The bench instantiates denc without
# parameters, because sign-off also runs it on netlists, so this build
# compiles its own copy of denc.v with the parameter's default set to 16, and
# reads cases that the model makes for that length in its folder. It runs
# sign-off's list with every parity test but parity_bank, whose case the
# model cannot build at 16, and the two tests of a target source that pauses
# after a job's first beat. Those two also run at MATCH_LEN 32 on the build
# of sign-off's list, in $(R40_PAUSE_DIR).
R40_ML16_DIR = $(R40)/bench_ml16
R40_ML16_CASES = workload collide second shapes rows weights parity_index parity_trace parity_all parity_wrap parity_alternate
R40_ML16_PARITY = parity_index,parity_trace,parity_all,parity_wrap,parity_alternate,parity_stall,parity_meet,parity_reset_core,parity_reset_lite,parity_reset_both
R40_PAUSE_TESTS = '+test=first_pause +seed=11' '+test=target_pauses +seed=1'
R40_PAUSE_DIR = $(R40)/lead_ml32

# A copy of denc.v whose MATCH_LEN default is changed, on that line alone:
# $(call match_len_copy,denc.v,copy,MATCH_LEN)
match_len_copy = sed "s/^\(    parameter MATCH_LEN = \)32,\$$/\1$(3),/" $(1) > $(2) \
    && grep -q "^    parameter MATCH_LEN = $(3),\$$" $(2) && test "$$(diff $(1) $(2) | grep -c '^[<>]')" -le 2

bench-40: $(R40_ML16_DIR)/bench.done $(R40_PAUSE_DIR)/bench.done

$(R40_ML16_DIR)/cases.key: FORCE
	$(call content_key,$(wildcard model/*.py),MATCH_LEN=16 $(R40_ML16_CASES))

$(R40_ML16_DIR)/cases.done: $(R40_ML16_DIR)/cases.key
	rm -rf $(R40_ML16_DIR)/cases
	python3 model/make_cases.py --match-len 16 --out $(R40_ML16_DIR)/cases --only $(R40_ML16_CASES) \
	    > $(R40_ML16_DIR)/cases.log 2>&1 || { tail -5 $(R40_ML16_DIR)/cases.log; exit 1; }
	touch $@

$(R40_ML16_DIR)/inputs.txt: $(R40)/rtl.done $(R40)/tb.done FORCE
	@mkdir -p $(R40_ML16_DIR)/rtl
	@python3 -c "$$BENCH_LISTS" $(R40_ML16_DIR) design_900_revd.json
	@$(call match_len_copy,$(R40_RTL_DIR)/denc.v,$(R40_ML16_DIR)/rtl/denc.v,16)
	@sed -i 's|^$(R40_RTL_DIR)/denc\.v$$|$(R40_ML16_DIR)/rtl/denc.v|' $(R40_ML16_DIR)/bench.f
	@grep -q '^$(R40_ML16_DIR)/rtl/denc\.v$$' $(R40_ML16_DIR)/bench.f
	@sed -i -e 's/,parity /,$(R40_ML16_PARITY) /' -e 's|$$| +cases=$(R40_ML16_DIR)/cases|' $(R40_ML16_DIR)/runs.txt
	@grep -q ',parity_reset_both ' $(R40_ML16_DIR)/runs.txt
	@printf '%s +period_ns=$(R40_PERIOD_NS) +cases=$(R40_ML16_DIR)/cases\n' $(R40_PAUSE_TESTS) >> $(R40_ML16_DIR)/runs.txt
	@sed -i -e 's|^$(R40_RTL_DIR)/denc\.v$$|$(R40_ML16_DIR)/rtl/denc.v|' -e 's|^tests/cases$$|$(R40_ML16_DIR)/cases|' \
	    $(R40_ML16_DIR)/inputs.txt
	@echo $(R40_ML16_DIR)/runs.txt >> $(R40_ML16_DIR)/inputs.txt

$(R40_ML16_DIR)/bench.key: $(R40_ML16_DIR)/inputs.txt $(R40_ML16_DIR)/cases.done FORCE
	$(call content_key,$$(find $$(cat $<) -type f),THREADS=$(THREADS),verilator --version; $(FOUR_STATE_VERSION))

$(R40_ML16_DIR)/compile.done: $(R40_ML16_DIR)/bench.key
	$(call eco_compile,$(R40_ML16_DIR),$(R40_ML16_DIR)/bench.f,$$(cat $(R40_ML16_DIR)/top.txt))
	touch $@

$(R40_ML16_DIR)/bench.done: $(R40_ML16_DIR)/compile.done
	rm -f $(R40_ML16_DIR)/*_state.*.log
	@passed=0; failed=0; top=$$(cat $(R40_ML16_DIR)/top.txt); \
	$(call eco_runs,bench-40 ML16,$(R40_ML16_DIR),$(R40_ML16_DIR)/obj/V$$top,$(R40_ML16_DIR)/bench.f,$$top,two_state four_state,$(R40_ML16_DIR)/runs.txt); \
	echo "bench-40 ML16: $$passed passed, $$failed failed"; \
	[ $$passed -gt 0 ] && [ $$failed -eq 0 ]
	touch $@

$(R40_PAUSE_DIR)/bench.done: $(R40_BENCH_DIR)/compile.done
	rm -rf $(R40_PAUSE_DIR) && mkdir -p $(R40_PAUSE_DIR)
	@printf '%s +period_ns=$(R40_PERIOD_NS)\n' $(R40_PAUSE_TESTS) > $(R40_PAUSE_DIR)/runs.txt
	@passed=0; failed=0; top=$$(cat $(R40_BENCH_DIR)/top.txt); \
	$(call eco_runs,bench-40 ML32 pauses,$(R40_PAUSE_DIR),$(R40_BENCH_DIR)/obj/V$$top,$(R40_BENCH_DIR)/bench.f,$$top,two_state four_state,$(R40_PAUSE_DIR)/runs.txt); \
	echo "bench-40 ML32 pauses: $$passed passed, $$failed failed"; \
	[ $$passed -gt 0 ] && [ $$failed -eq 0 ]
	touch $@

# Release 4.0's RTL without the window's wait on the prefetch's lead
# (eco/release40/denc_prefetch_lead.patch), in $(R40_UNMENDED_DIR)/rtl. The
# fault target builds the MATCH_LEN 16 bench on it, and passes only when
# first_pause fails in both simulators with the RTL's latency assertion and
# no error of the bench.
R40_UNMENDED_DIR = $(R40)/lead_unmended
R40_LEAD_PATCH = eco/release40/denc_prefetch_lead.patch
R40_UNMENDED_PATCHES = $(ECO_PATCHES) $(R21_PATCHES) $(R31_PATCHES) $(filter-out $(R40_LEAD_PATCH),$(R40_PATCHES))
R40_UNMENDED_BENCH = $(R40_UNMENDED_DIR)/bench_ml16
R40_LATENCY_ERROR = candidate latency over 12 cycles at position

.PHONY: lead-40-fault lead-sweep-40

$(R40_UNMENDED_DIR)/rtl.key: FORCE
	$(call content_key,$(RTL) $(wildcard rtl/sim/*.v) $(R40_UNMENDED_PATCHES),)

$(R40_UNMENDED_DIR)/rtl.done: $(R40_UNMENDED_DIR)/rtl.key
	@test -n "$(filter $(R40_LEAD_PATCH),$(R40_PATCHES))"
	rm -rf $(R40_UNMENDED_DIR)/rtl && mkdir -p $(R40_UNMENDED_DIR)/rtl
	cp -r rtl/. $(R40_UNMENDED_DIR)/rtl/
	@for patch in $(R40_UNMENDED_PATCHES); do \
	    echo "lead-unmended: $$patch"; \
	    patch -d $(R40_UNMENDED_DIR)/rtl -p2 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

$(R40_UNMENDED_BENCH)/bench.key: $(R40_UNMENDED_DIR)/rtl.done $(R40_ML16_DIR)/inputs.txt $(R40_ML16_DIR)/cases.done FORCE
	@mkdir -p $(R40_UNMENDED_BENCH)
	@$(call match_len_copy,$(R40_UNMENDED_DIR)/rtl/denc.v,$(R40_UNMENDED_BENCH)/denc.v,16)
	@sed -e 's|^$(R40_ML16_DIR)/rtl/denc\.v$$|$(R40_UNMENDED_BENCH)/denc.v|' \
	    -e 's|^$(R40_RTL_DIR)/|$(R40_UNMENDED_DIR)/rtl/|' $(R40_ML16_DIR)/bench.f > $(R40_UNMENDED_BENCH)/bench.f
	@! grep -q '^$(R40_RTL_DIR)/\|^$(R40_ML16_DIR)/' $(R40_UNMENDED_BENCH)/bench.f
	$(call content_key,$$(cat $(R40_UNMENDED_BENCH)/bench.f) $(R40_UNMENDED_BENCH)/bench.f,THREADS=$(THREADS),verilator --version)

$(R40_UNMENDED_BENCH)/compile.done: $(R40_UNMENDED_BENCH)/bench.key
	$(call eco_compile,$(R40_UNMENDED_BENCH),$(R40_UNMENDED_BENCH)/bench.f,denc_tb)
	touch $@

lead-40-fault: $(R40_UNMENDED_BENCH)/compile.done
	@words='+test=first_pause +seed=11 +period_ns=$(R40_PERIOD_NS) +cases=$(R40_ML16_DIR)/cases'; \
	for simulator in two_state four_state; do \
	    log=$(R40_UNMENDED_BENCH)/$$simulator.first_pause.log; \
	    if [ $$simulator = two_state ]; then \
	        $(R40_UNMENDED_BENCH)/obj/Vdenc_tb $$words > $$log 2>&1; \
	    else \
	        $(call FOUR_STATE,$(R40_UNMENDED_BENCH)/bench.f,denc_tb,$$words) > $$log 2>&1; \
	    fi; \
	    status=$$?; \
	    if [ $$status -eq 0 ]; then echo "lead-40-fault: $$simulator first_pause passed without the lead patch ($$log)"; exit 1; fi; \
	    grep -q '$(R40_LATENCY_ERROR)' $$log \
	        || { echo "lead-40-fault: $$simulator first_pause failed without the latency message ($$log)"; exit 1; }; \
	    if grep -q '\] ERROR \|^BENCH FAIL' $$log; then \
	        echo "lead-40-fault: $$simulator first_pause also failed in the bench's own checks ($$log)"; exit 1; \
	    fi; \
	    echo "$$simulator first_pause: exit $$status, $$(grep -c '$(R40_LATENCY_ERROR)' $$log) latency failures"; \
	    grep -m 2 '$(R40_LATENCY_ERROR)' $$log | sed "s/^/    /"; \
	done

# Every MATCH_LEN from 16 to 32, on release 4.0's RTL and on the same without
# the lead patch, in four states: the workload back to back, first_pause, and
# target_pauses with three seeds, each length with its own cases and copies
# of denc.v. It passes when every run on release 4.0's RTL passes and
# first_pause fails without the lead patch at 16 with the latency assertion alone;
# sweep.txt gives each length's outcome on both.
R40_SWEEP_DIR = $(R40)/lead_sweep
R40_SWEEP_LENGTHS = $(shell seq 16 32)
R40_SWEEP_RUNS = '+test=workload' '+test=first_pause +seed=11' '+test=target_pauses +seed=1' \
    '+test=target_pauses +seed=2' '+test=target_pauses +seed=3'

lead-sweep-40: $(R40_UNMENDED_DIR)/rtl.done $(R40_ML16_DIR)/inputs.txt
	rm -rf $(R40_SWEEP_DIR) && mkdir -p $(R40_SWEEP_DIR)
	@failed=0; \
	for length in $(R40_SWEEP_LENGTHS); do \
	    folder=$(R40_SWEEP_DIR)/$$length; \
	    mkdir -p $$folder/mended $$folder/unmended; \
	    python3 model/make_cases.py --match-len $$length --out $$folder/cases --only workload collide shapes \
	        > $$folder/cases.log 2>&1 || { tail -5 $$folder/cases.log; exit 1; }; \
	    for rtl in mended unmended; do \
	        source=$(R40_RTL_DIR)/denc.v; \
	        [ $$rtl = unmended ] && source=$(R40_UNMENDED_DIR)/rtl/denc.v; \
	        $(call match_len_copy,$$source,$$folder/$$rtl/denc.v,$$length) || exit 1; \
	        sed -e "s|^$(R40_ML16_DIR)/rtl/denc\.v\$$|$$folder/$$rtl/denc.v|" $(R40_ML16_DIR)/bench.f > $$folder/$$rtl/bench.f; \
	        [ $$rtl = unmended ] && sed -i 's|^$(R40_RTL_DIR)/|$(R40_UNMENDED_DIR)/rtl/|' $$folder/$$rtl/bench.f; \
	        grep -q "^$$folder/$$rtl/denc\.v\$$" $$folder/$$rtl/bench.f || exit 1; \
	        passes=0; runs=0; late=""; \
	        for words in $(R40_SWEEP_RUNS); do \
	            name=$$(echo "$$words" | sed 's/^+test=//; s/ +seed=/_seed/'); \
	            log=$$folder/$$rtl/$$name.log; \
	            $(call FOUR_STATE,$$folder/$$rtl/bench.f,denc_tb,$$words +period_ns=$(R40_PERIOD_NS) +cases=$$folder/cases) \
	                > $$log 2>&1; \
	            status=$$?; \
	            runs=$$((runs + 1)); \
	            if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	                passes=$$((passes + 1)); \
	            else \
	                late="$$late $$name:$$(grep -c '$(R40_LATENCY_ERROR)' $$log)"; \
	                [ $$rtl = mended ] && { failed=$$((failed + 1)); grep -m 3 'ERROR' $$log | sed "s/^/    $$length $$name: /"; }; \
	            fi; \
	        done; \
	        echo "MATCH_LEN $$length $$rtl: $$passes of $$runs pass$${late:+, failing (latency errors):$$late}" \
	            | tee -a $(R40_SWEEP_DIR)/sweep.txt; \
	    done; \
	done; \
	grep -q '$(R40_LATENCY_ERROR)' $(R40_SWEEP_DIR)/16/unmended/first_pause_seed11.log \
	    || { echo "lead-sweep-40: first_pause did not fail without the lead patch at 16"; exit 1; }; \
	if grep -q '\] ERROR \|^BENCH FAIL' $(R40_SWEEP_DIR)/16/unmended/first_pause_seed11.log; then \
	    echo "lead-sweep-40: first_pause without the lead patch at 16 failed in the bench's own checks"; exit 1; \
	fi; \
	echo "lead-sweep-40: $$failed runs failed on release 4.0's RTL"; \
	[ $$failed -eq 0 ]

# For CI: the two pause tests of the MATCH_LEN 16 build in four states on
# release 4.0's RTL, which must pass, and first_pause on the same without the
# lead patch, which must fail on the latency assertion alone. The four-state
# simulator compiles the bench in seconds, where a Verilator build takes
# about ten minutes.
R40_LEAD_CI_DIR = $(R40)/lead_ci

.PHONY: ci-lead-40

ci-lead-40: $(R40_ML16_DIR)/cases.done $(R40_UNMENDED_BENCH)/bench.key
	rm -rf $(R40_LEAD_CI_DIR) && mkdir -p $(R40_LEAD_CI_DIR)
	@failed=0; \
	for words in $(R40_PAUSE_TESTS); do \
	    name=$$(echo "$$words" | sed 's/^+test=//; s/ +seed=/_seed/'); \
	    log=$(R40_LEAD_CI_DIR)/$$name.log; \
	    $(call FOUR_STATE,$(R40_ML16_DIR)/bench.f,denc_tb,$$words +period_ns=$(R40_PERIOD_NS) +cases=$(R40_ML16_DIR)/cases) \
	        > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	        echo "ci-lead-40: $$name passed"; \
	    else \
	        failed=$$((failed + 1)); echo "ci-lead-40: $$name failed ($$log)"; grep -m 3 'ERROR' $$log; \
	    fi; \
	done; \
	log=$(R40_LEAD_CI_DIR)/first_pause_unmended.log; \
	$(call FOUR_STATE,$(R40_UNMENDED_BENCH)/bench.f,denc_tb,+test=first_pause +seed=11 +period_ns=$(R40_PERIOD_NS) +cases=$(R40_ML16_DIR)/cases) \
	    > $$log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q '$(R40_LATENCY_ERROR)' $$log && ! grep -q '\] ERROR \|^BENCH FAIL' $$log; then \
	    echo "ci-lead-40: first_pause without the lead patch failed on the latency assertion"; \
	else \
	    failed=$$((failed + 1)); echo "ci-lead-40: first_pause without the lead patch did not fail as expected ($$log)"; \
	fi; \
	[ $$failed -eq 0 ]

# Release 4.0's probe bench: the locked probe bench with release 1.1's and
# release 3.1's patches and then release 4.0's, which adds the eight bank
# parity macros to the macro clock and stale read checks, applied to a copy
# in $(R40_PROBE_TB_DIR). It runs on release 4.0's RTL in Verilator and in
# four states, and a run passes as in probe-31, with all 22 macros counted.
R40_PROBE_PATCHES = $(sort $(wildcard eco/release40/probe/*.patch))
R40_PROBE_TB_DIR = $(R40)/probe_tb
R40_PROBE_DIR = $(R40)/probe
R40_PROBE_FAULT_DIR = $(R40)/probe_fault
R40_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("design_900_revd.json"))["clocks"][0]["period_ns"])')
R40_PARITY_MACROS = $(foreach lane,0 1 2 3,u_lane$(lane)/u_parity_even u_lane$(lane)/u_parity_odd)

.PHONY: probe-40 probe-40-fault

$(R40)/probe_tb.key: FORCE
	$(call content_key,tb/denc_probe_tb.sv $(ECO_TB_PATCHES) $(R31_TB_PATCHES) $(R40_PROBE_PATCHES),)

$(R40)/probe_tb.done: $(R40)/probe_tb.key
	@test -n "$(R40_PROBE_PATCHES)"
	rm -rf $(R40_PROBE_TB_DIR) && mkdir -p $(R40_PROBE_TB_DIR)
	cp tb/denc_probe_tb.sv $(R40_PROBE_TB_DIR)/
	@for patch in $(ECO_TB_PATCHES) $(R31_TB_PATCHES) $(R40_PROBE_PATCHES); do \
	    echo "probe-tb-40: $$patch"; \
	    patch -d $(R40_PROBE_TB_DIR) -p2 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

probe-40: $(R40_PROBE_DIR)/probe.done

$(R40_PROBE_DIR)/probe.f: $(R40)/rtl.done $(R40)/tb.done $(R40)/probe_tb.done FORCE
	@mkdir -p $(R40_PROBE_DIR)/lists
	@python3 -c "$$BENCH_LISTS" $(R40_PROBE_DIR)/lists design_900_revd.json
	@{ grep -v '/denc_tb\.sv$$' $(R40_PROBE_DIR)/lists/bench.f; echo $(R40_PROBE_TB_DIR)/denc_probe_tb.sv; } > $@
	@printf '+test=%s +period_ns=$(R40_PERIOD_NS)\n' $(PROBE_RUNS) > $(R40_PROBE_DIR)/runs.txt

$(R40_PROBE_DIR)/probe.key: $(R40_PROBE_DIR)/probe.f FORCE
	$(call content_key,$$(cat $<) $< $(R40_PROBE_DIR)/runs.txt,THREADS=$(THREADS),verilator --version; $(FOUR_STATE_VERSION))

$(R40_PROBE_DIR)/compile.done: $(R40_PROBE_DIR)/probe.key
	$(call eco_compile,$(R40_PROBE_DIR),$(R40_PROBE_DIR)/probe.f,denc_probe_tb)
	touch $@

$(R40_PROBE_DIR)/probe.done: $(R40_PROBE_DIR)/compile.done
	rm -f $(R40_PROBE_DIR)/*_state.*.log
	@passed=0; failed=0; \
	$(call eco_runs,probe-40,$(R40_PROBE_DIR),$(R40_PROBE_DIR)/obj/Vdenc_probe_tb,$(R40_PROBE_DIR)/probe.f,denc_probe_tb,two_state four_state,$(R40_PROBE_DIR)/runs.txt); \
	for log in $(R40_PROBE_DIR)/*_state.*.log; do \
	    counted=$$(grep -c '^macro clock: u_.* ce high on ' $$log); \
	    if [ $$counted -ne 22 ]; then \
	        echo "probe-40: $$log counts $$counted macros, expected 22"; failed=$$((failed + 1)); \
	    fi; \
	    for macro in $(R40_PARITY_MACROS); do \
	        grep -q "^macro clock: $$macro  *ce high on " $$log \
	            || { echo "probe-40: $$log has no count of $$macro"; failed=$$((failed + 1)); }; \
	    done; \
	    case $$log in \
	        */four_state.*) \
	            counted=$$(grep -c '^stale read: u_.* read data unknown on ' $$log); \
	            if [ "$$counted" != 22 ]; then \
	                echo "probe-40: $$log makes $$counted macros' read data unknown, expected 22"; failed=$$((failed + 1)); \
	            fi;; \
	        *) \
	            grep -q '^stale read: two states, read data held ' $$log \
	                || { echo "probe-40: $$log does not say that read data are held"; failed=$$((failed + 1)); };; \
	    esac; \
	done; \
	grep '^macro clock: ' $(R40_PROBE_DIR)/two_state.gating.log; \
	grep '^stale read: ' $(R40_PROBE_DIR)/four_state.gating.log; \
	echo "probe-40: $$passed passed, $$failed failed"; \
	[ $$passed -gt 0 ] && [ $$failed -eq 0 ]
	touch $@

# Faults that release 4.0's probe bench must catch, each on a copy of release
# 4.0's RTL. With the parity wrapper's gate enable tied high, every probe run
# in Verilator must fail with an error for each of the eight parity macros,
# whose clocks then run on edges with ce low, and for none of the other 14.
# With a lane that reads no parity macro on a second beat, the runs in
# Verilator must pass and those in four states must fail, which only the
# unknown read data of the parity macros show.
R40_PROBE_FAULTS = parity_gate_open stale_read
R40_PARITY_OPEN_DIR = $(R40_PROBE_FAULT_DIR)/parity_gate_open
R40_STALE_DIR = $(R40_PROBE_FAULT_DIR)/stale_read

.PHONY: $(addprefix probe-40-fault-,$(R40_PROBE_FAULTS))

probe-40-fault: $(addprefix probe-40-fault-,$(R40_PROBE_FAULTS))

probe-40-fault-parity_gate_open: $(R40_PROBE_DIR)/probe.f
	rm -rf $(R40_PARITY_OPEN_DIR) && mkdir -p $(R40_PARITY_OPEN_DIR)
	sed -f tests/cases/release40_parity_gate_open.sed $(R40_RTL_DIR)/denc_ram_64x21.v \
	    > $(R40_PARITY_OPEN_DIR)/denc_ram_64x21.v
	! cmp -s $(R40_RTL_DIR)/denc_ram_64x21.v $(R40_PARITY_OPEN_DIR)/denc_ram_64x21.v
	sed 's|^$(R40_RTL_DIR)/denc_ram_64x21\.v$$|$(R40_PARITY_OPEN_DIR)/denc_ram_64x21.v|' \
	    $(R40_PROBE_DIR)/probe.f > $(R40_PARITY_OPEN_DIR)/probe.f
	grep -q '^$(R40_PARITY_OPEN_DIR)/denc_ram_64x21\.v$$' $(R40_PARITY_OPEN_DIR)/probe.f
	$(call eco_compile,$(R40_PARITY_OPEN_DIR),$(R40_PARITY_OPEN_DIR)/probe.f,denc_probe_tb)
	@for run in $(PROBE_RUNS); do \
	    log=$(R40_PARITY_OPEN_DIR)/$$run.log; \
	    if $(R40_PARITY_OPEN_DIR)/obj/Vdenc_probe_tb +test=$$run +period_ns=$(R40_PERIOD_NS) > $$log 2>&1; then \
	        echo "probe-40-fault: $$run passed on $(R40_PARITY_OPEN_DIR)"; exit 1; \
	    fi; \
	    grep 'ERROR macro clock: ' $$log | sed "s/^/$$run: /"; \
	    for macro in $(R40_PARITY_MACROS); do \
	        grep -q "ERROR macro clock: $$macro clock rose at edge [0-9]* with ce low" $$log \
	            || { echo "probe-40-fault: $$run names no fault of $$macro"; exit 1; }; \
	    done; \
	    count=$$(grep -c 'ERROR macro clock: ' $$log); \
	    if [ $$count -ne 8 ]; then echo "probe-40-fault: $$run names $$count macros, expected the 8 parity macros"; exit 1; fi; \
	done

probe-40-fault-stale_read: $(R40_PROBE_DIR)/probe.f
	rm -rf $(R40_STALE_DIR) && mkdir -p $(R40_STALE_DIR)
	sed -f tests/cases/release40_parity_stale_read.sed $(R40_RTL_DIR)/denc_lane.v > $(R40_STALE_DIR)/denc_lane.v
	test $$(grep -c '\.ce      (write_[a-z]* | read & ~second),' $(R40_STALE_DIR)/denc_lane.v) -eq 2
	test $$(grep -c '\.ce    (write_[a-z]* | read),' $(R40_STALE_DIR)/denc_lane.v) -eq 2
	sed 's|^$(R40_RTL_DIR)/denc_lane\.v$$|$(R40_STALE_DIR)/denc_lane.v|' $(R40_PROBE_DIR)/probe.f > $(R40_STALE_DIR)/probe.f
	grep -q '^$(R40_STALE_DIR)/denc_lane\.v$$' $(R40_STALE_DIR)/probe.f
	$(call eco_compile,$(R40_STALE_DIR),$(R40_STALE_DIR)/probe.f,denc_probe_tb)
	@for run in $(PROBE_RUNS); do \
	    log=$(R40_STALE_DIR)/two_state.$$run.log; \
	    $(R40_STALE_DIR)/obj/Vdenc_probe_tb +test=$$run +period_ns=$(R40_PERIOD_NS) > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 0 ] || [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	        echo "probe-40-fault: two_state $$run failed on stale_read (exit $$status, $$log), expected a pass"; exit 1; \
	    fi; \
	    echo "two_state $$run: BENCH PASS"; \
	    log=$(R40_STALE_DIR)/four_state.$$run.log; \
	    if $(call FOUR_STATE,$(R40_STALE_DIR)/probe.f,denc_probe_tb,+test=$$run +period_ns=$(R40_PERIOD_NS)) > $$log 2>&1; then \
	        echo "probe-40-fault: four_state $$run passed on stale_read"; exit 1; \
	    fi; \
	    grep -m 1 'ERROR' $$log | sed "s/^/four_state $$run: /"; \
	    grep -q 'ERROR' $$log || { echo "probe-40-fault: four_state $$run shows no error ($$log)"; exit 1; }; \
	    grep '^BENCH FAIL ' $$log | sed "s/^/four_state $$run: /"; \
	    grep -q '^BENCH FAIL ' $$log || { echo "probe-40-fault: four_state $$run ends without BENCH FAIL ($$log)"; exit 1; }; \
	done

# Own checks of revision D on its final layout. The gate-level checks take
# release 4.0's models of the two new macros.
R40_MACRO_MODELS = $(R40_RTL_DIR)/sim/fakeram7_64x21.v $(R40_RTL_DIR)/sim/fakeram7_256x34.v
L40_XCHECK_FAULT_DIR = $(L40)/xcheck_fault
VIEWS_REVD = $(VIEWS_ROOT)/denc_900_revd

.PHONY: scan-flush-revd xcheck-revd xcheck-revd-fault clock-check-revd vt-share-revd views-revd
.PHONY: abstract-pins-revd east-pins-revd

scan-flush-revd: $(L40)/final.odb
	$(call ECO_SCAN_FLUSH,$(L40)) --macro-models $(R40_MACRO_MODELS)

# Control outputs after both resets from an all-X start, and all 22 macro
# clock pins and gate enables. The fault target gives lane 1's odd parity
# macro's gate an enable from a register without reset in a copy.
xcheck-revd: $(L40)/final.odb
	$(XCHECK) $(L40)/final.v --macro-gates --macro-count 22 --macro-models $(R40_MACRO_MODELS) \
	    --work $(L40)/xcheck --report $(L40)/xcheck.rpt

xcheck-revd-fault: $(L40)/final.odb
	mkdir -p $(L40_XCHECK_FAULT_DIR)
	sed -f tests/cases/revd_xcheck_parity_enable_unknown.sed $(L40)/final.v > $(L40_XCHECK_FAULT_DIR)/netlist.v
	! cmp -s $(L40)/final.v $(L40_XCHECK_FAULT_DIR)/netlist.v
	! $(XCHECK) $(L40_XCHECK_FAULT_DIR)/netlist.v --macro-gates --macro-count 22 --macro-models $(R40_MACRO_MODELS) \
	    --work $(L40_XCHECK_FAULT_DIR) --report $(L40_XCHECK_FAULT_DIR)/xcheck.rpt > /dev/null
	grep "^FAIL u_lane1/u_parity_odd/u_ram: the ENA of u_lane1/u_parity_odd/u_clock_gate/u_icg is X or Z" \
	    $(L40_XCHECK_FAULT_DIR)/xcheck.rpt

clock-check-revd: $(L40)/final.odb
	FUNC_SDC=$(G9_SDC) scripts/clock_tree_check $(L40)/final.def --report $(L40)/clock_tree.rpt

vt-share-revd: $(L40)/final.odb
	scripts/vt_share $(L40)/final.v > $(L40)/vt_share.rpt; status=$$?; cat $(L40)/vt_share.rpt; exit $$status

# Views of revision D; its abstract and east pins are held to the committed
# files in handoff/. The east pin file gives each pin's height in revision
# A as well, so revision A's final layout is made first.
views-revd: VIEW_NAME = denc_900_revd
views-revd: VIEW_LAYOUT = $(L40)
views-revd: VIEW_EAST_PINS = $(VIEWS_REVD)/denc_900_revd_east_pins.tsv
views-revd: private FUNC_SDC = $(G9_SDC)
views-revd: private VIEW_SETTINGS = VIEW_PERIOD=1111
views-revd: $(L40)/final.odb $(BUILD)/final.odb

abstract-pins-revd:
	python3 scripts/check_abstract_pins.py --committed handoff/denc_900_revd.lef --built $(VIEWS_REVD)/denc_900_revd.lef

east-pins-revd:
	test -s $(VIEWS_REVD)/denc_900_revd_east_pins.tsv
	sed 1d handoff/denc_900_revd_east_pins.tsv > $(VIEWS_ROOT)/work/east_pins_committed_revd.tsv
	sed 1d $(VIEWS_REVD)/denc_900_revd_east_pins.tsv > $(VIEWS_ROOT)/work/east_pins_revd.tsv
	diff $(VIEWS_ROOT)/work/east_pins_committed_revd.tsv $(VIEWS_ROOT)/work/east_pins_revd.tsv

# $(call POWER_PASSED,folder) is true when that sign-off run's power check passed
POWER_PASSED = python3 -c "import json, sys; sys.exit(json.load(open('$(1)/report.json'))['checks']['power']['status'] != 'pass')" 2> /dev/null

# Idle power of revision D beside release 3.1's and under the idle ceiling,
# and the workload power of both releases' sign-off runs. The parity macros
# add power by design, so only the ceiling is required (--record-only).
# Release 3.1's runs belong to signoff-revc-lp and are made here, power
# check alone, only when they are missing or their power check did not pass.
L40_IDLE_CEILING_MW = 41.0
L40_IDLE_FAULT_REPORT = build/signoff/idle_power_revd_fault.rpt

.PHONY: idle-power-revd idle-power-revd-fault

idle-power-revd: $(L40)/final.odb $(L31)/final.odb $(R21)/tb.done
	@mkdir -p build/signoff; failed=0; \
	if ! $(call POWER_PASSED,build/signoff/denc_900_revc_lp); then \
	    signoff run signoff/denc_900_revc_lp.toml --only power -j 4 --out build/signoff/denc_900_revc_lp \
	        > build/signoff/denc_900_revc_lp_power.log 2>&1 || failed=$$((failed + 1)); \
	    tail -n 3 build/signoff/denc_900_revc_lp_power.log; \
	fi; \
	if ! $(call POWER_PASSED,build/signoff/denc_900_revc_lp_idle); then \
	    signoff run signoff/denc_900_revc_lp_idle.toml --only power -j 4 --out build/signoff/denc_900_revc_lp_idle \
	        > build/signoff/denc_900_revc_lp_idle.log 2>&1 || failed=$$((failed + 1)); \
	    tail -n 3 build/signoff/denc_900_revc_lp_idle.log; \
	fi; \
	signoff run signoff/denc_900_revd_idle.toml --only power -j 4 --out build/signoff/denc_900_revd_idle \
	    > build/signoff/denc_900_revd_idle.log 2>&1 || failed=$$((failed + 1)); \
	tail -n 3 build/signoff/denc_900_revd_idle.log; \
	python3 scripts/idle_power --report build/signoff/idle_power_revd.rpt --labels "release 3.1" "release 4.0" \
	    --record-only --max-mw $(L40_IDLE_CEILING_MW) --pair D build/signoff/denc_900_revc_lp_idle build/signoff/denc_900_revd_idle \
	    || failed=$$((failed + 1)); \
	python3 scripts/idle_power --window workload --report build/signoff/workload_power_revd.rpt \
	    --labels "release 3.1" "release 4.0" --record-only \
	    --pair D build/signoff/denc_900_revc_lp build/signoff/denc_900_revd || failed=$$((failed + 1)); \
	python3 scripts/power_breakdown.py --run "release 3.1 idle window" build/signoff/denc_900_revc_lp_idle \
	    --run "release 4.0 idle window" build/signoff/denc_900_revd_idle \
	    --run "release 4.0 workload" build/signoff/denc_900_revd \
	    --report build/signoff/power_breakdown_revd.rpt || failed=$$((failed + 1)); \
	[ $$failed -eq 0 ]

# The ceiling must fail with release 3.0's idle run (70.364 mW) as the later
# one. That run belongs to idle-power-revc and is made here only when it is
# missing.
idle-power-revd-fault: $(R3)/final.odb $(R21)/tb.done
	@mkdir -p build/signoff
	$(call POWER_PASSED,build/signoff/denc_900_revc_idle) || \
	    signoff run signoff/denc_900_revc_idle.toml --only power -j 4 --out build/signoff/denc_900_revc_idle \
	        > build/signoff/denc_900_revc_idle.log 2>&1
	! python3 scripts/idle_power --report $(L40_IDLE_FAULT_REPORT) --labels "release 3.1" "release 3.0" --record-only \
	    --max-mw $(L40_IDLE_CEILING_MW) --pair D build/signoff/denc_900_revc_lp_idle build/signoff/denc_900_revc_idle \
	    > /dev/null
	grep '^FAIL D: idle power 70.364 mW, above the ceiling of 41.000 mW$$' $(L40_IDLE_FAULT_REPORT)

# The whole sign-off run of revision D and its own checks, each run even when
# one before it fails
L40_CHECKS = check-floorplan-revd check-floorplan-place-revd check-floorplan-revd-fault check-straps-revd \
    check-straps-revd-fault equivalence-revd equivalence-revd-fault gate-proof-revd gate-proof-revd-fault \
    scan-flush-revd xcheck-revd xcheck-revd-fault clock-check-revd vt-share-revd views-revd abstract-pins-revd \
    east-pins-revd equivalence-place-revd equivalence-place-revd-fault equivalence-final-revd-rtl bench-40 lead-40-fault \
    lead-sweep-40 probe-40 probe-40-fault idle-power-revd idle-power-revd-fault

.PHONY: signoff-revd early-revd

signoff-revd: $(L40)/final.odb $(R40)/tb.done
	@failed=0; \
	signoff run signoff/denc_900_revd.toml -j $(THREADS) --out build/signoff/denc_900_revd $(SIGNOFF_FLAGS) \
	    || failed=$$((failed + 1)); \
	for step in $(L40_CHECKS); do \
	    $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "signoff-revd: $$step failed"; }; \
	done; \
	echo "signoff-revd: $$failed failed"; \
	[ $$failed -eq 0 ]

# Landing check of revision D on its placed layout
early-revd: $(L40)/place.odb $(R40)/tb.done
	signoff run signoff/denc_900_revd.toml --early $(L40)/place.def -j $(THREADS) --out build/signoff/denc_900_revd.early
# Revision D's final netlist against release 3.1's, register by register,
# with scan_en held at 0 and scan_out taken off both. Revision D cannot equal
# release 3.1 as it is, so the preparation writes a copy of each netlist:
# revision D's check results, failure counts, poison bits and injection
# copies and marks (held list) are tied to a register at 0, the registers
# that moved only because a vector grew take their revision D names in
# release 3.1's copy (register map), and the left-out points become free
# inputs, macro pins read as 0, or gates replaced by connections (left-out
# list). Spare flip-flops, which drive nothing, are dropped from both. The
# preparation fails on a listed name that a netlist lacks and on any
# register or clock gate that is left without its pair, so every other
# register, macro pin and port is compared.
L40_NETLIST = $(L40)/final.v
L40_HELD = eco/release40/held.txt
L40_LEFT_OUT = eco/release40/left_out.txt
L40_MAP = eco/release40/register_map.txt
L40_EQ_DIR = $(L40)/equivalence_31
L40_EQ_FAULT_DIR = $(L40)/equivalence_31_fault
L40_COPIES = python3 scripts/parity_proof_copies.py --platform $(FLOW_HOME)/platforms/asap7 --map $(L40_MAP)
L40_COPY_INPUTS = scripts/parity_proof_copies.py scripts/flat_netlist.py $(L40_HELD) $(L40_LEFT_OUT) $(L40_MAP)

# $(call L40_EQ_INPUTS,folder,revision D netlist,held list,left-out list)
define L40_EQ_INPUTS
mkdir -p $(1)/in $(1)/golden/in $(1)/candidate/in
$(call EQ_NETLIST_IN,$(1)/golden,$(L31_NETLIST))
$(call EQ_NETLIST_IN,$(1)/candidate,$(2))
$(L40_COPIES) --golden $(1)/golden/in/net.v --candidate $(1)/candidate/in/net.v --held $(3) --left-out $(4) \
    --golden-copy $(1)/in/golden.v --candidate-copy $(1)/in/candidate.v --report $(1)/points.tsv
$(call EQ_PAIR_JOB,$(1))
endef

.PHONY: equivalence-revd equivalence-revd-fault

equivalence-revd: $(L40_EQ_DIR)/passed

$(L40_EQ_DIR)/equivalence.key: $(L40)/final.odb $(L31)/final.odb FORCE
	$(call content_key,$(L31_NETLIST) $(L40_NETLIST) $(L40_COPY_INPUTS) $(EQ_INPUTS) $(EQ_PAIR_INPUTS),$(call EQ_PAIR_JOB,$(L40_EQ_DIR)),$(EQUIVALENCE_VERSION))

$(L40_EQ_DIR)/passed: $(L40_EQ_DIR)/equivalence.key
	rm -rf $(L40_EQ_DIR)/in $(L40_EQ_DIR)/golden $(L40_EQ_DIR)/candidate $(L40_EQ_DIR)/passed
	$(call L40_EQ_INPUTS,$(L40_EQ_DIR),$(L40_NETLIST),$(L40_HELD),$(L40_LEFT_OUT))
	$(call EQ_PAIR,$(L40_EQ_DIR)) > $(L40_EQ_DIR)/equivalence.out 2>&1 || { tail -5 $(L40_EQ_DIR)/equivalence.out; exit 1; }
	@tail -1 $(L40_EQ_DIR)/equivalence.out
	touch $@

# The same proof on three bad inputs, each of which must fail it: lane 2's
# bank check left free instead of held at 0, a left-out list that names a
# register no netlist has, and revision D's netlist with an inverter in
# front of a register that both netlists have
equivalence-revd-fault: $(L40)/final.odb $(L31)/final.odb
	rm -rf $(L40_EQ_FAULT_DIR) && mkdir -p $(L40_EQ_FAULT_DIR)/free $(L40_EQ_FAULT_DIR)/unknown $(L40_EQ_FAULT_DIR)/inverted
	sed -f tests/cases/release40_check_free_held.sed $(L40_HELD) > $(L40_EQ_FAULT_DIR)/free/held.txt
	sed -f tests/cases/release40_check_free_left_out.sed $(L40_LEFT_OUT) > $(L40_EQ_FAULT_DIR)/free/left_out.txt
	! cmp -s $(L40_HELD) $(L40_EQ_FAULT_DIR)/free/held.txt
	$(call L40_EQ_INPUTS,$(L40_EQ_FAULT_DIR)/free,$(L40_NETLIST),$(L40_EQ_FAULT_DIR)/free/held.txt,$(L40_EQ_FAULT_DIR)/free/left_out.txt)
	! $(call EQ_PAIR,$(L40_EQ_FAULT_DIR)/free) > $(L40_EQ_FAULT_DIR)/free/equivalence.out 2>&1
	grep -q 'NOT-EQUIVALENT' $(L40_EQ_FAULT_DIR)/free/equivalence.out
	grep -q 'u_parse/transport_len\[1[2-7]\]' $(L40_EQ_FAULT_DIR)/free/equivalence.out

	sed -f tests/cases/release40_register_unknown.sed $(L40_LEFT_OUT) > $(L40_EQ_FAULT_DIR)/unknown/left_out.txt
	! cmp -s $(L40_LEFT_OUT) $(L40_EQ_FAULT_DIR)/unknown/left_out.txt
	mkdir -p $(L40_EQ_FAULT_DIR)/unknown/golden/in $(L40_EQ_FAULT_DIR)/unknown/candidate/in $(L40_EQ_FAULT_DIR)/unknown/in
	$(call EQ_NETLIST_IN,$(L40_EQ_FAULT_DIR)/unknown/golden,$(L31_NETLIST))
	$(call EQ_NETLIST_IN,$(L40_EQ_FAULT_DIR)/unknown/candidate,$(L40_NETLIST))
	! $(L40_COPIES) --golden $(L40_EQ_FAULT_DIR)/unknown/golden/in/net.v --candidate $(L40_EQ_FAULT_DIR)/unknown/candidate/in/net.v \
	    --held $(L40_HELD) --left-out $(L40_EQ_FAULT_DIR)/unknown/left_out.txt --golden-copy $(L40_EQ_FAULT_DIR)/unknown/in/golden.v \
	    --candidate-copy $(L40_EQ_FAULT_DIR)/unknown/in/candidate.v --report $(L40_EQ_FAULT_DIR)/unknown/points.tsv \
	    > $(L40_EQ_FAULT_DIR)/unknown/copies.out 2>&1
	grep -q '^FAIL .*: no register u_lane0/used_mask\[31\] in the candidate netlist' $(L40_EQ_FAULT_DIR)/unknown/copies.out

	sed -f tests/cases/release40_drop_inverted.sed $(L40_NETLIST) > $(L40_EQ_FAULT_DIR)/inverted/netlist.v
	! cmp -s $(L40_NETLIST) $(L40_EQ_FAULT_DIR)/inverted/netlist.v
	$(call L40_EQ_INPUTS,$(L40_EQ_FAULT_DIR)/inverted,$(L40_EQ_FAULT_DIR)/inverted/netlist.v,$(L40_HELD),$(L40_LEFT_OUT))
	! $(call EQ_PAIR,$(L40_EQ_FAULT_DIR)/inverted) > $(L40_EQ_FAULT_DIR)/inverted/equivalence.out 2>&1
	grep -q 'NOT-EQUIVALENT' $(L40_EQ_FAULT_DIR)/inverted/equivalence.out
	grep -q 'u_loader/drop_inc\[0\]' $(L40_EQ_FAULT_DIR)/inverted/equivalence.out
	@echo "equivalence-revd-fault: the proof fails on all three bad inputs"

# Equivalence of revision D's placed netlist with release 4.0's RTL, and of
# its final netlist, which shows that the RTL as mended since the layout
# still equals what was laid out. The final proof is not a landing step.
L40_RTL_EQ_DIR = $(L40)/equivalence_rtl
L40_RTL_EQ_FAULT_DIR = $(L40)/equivalence_rtl_fault
L40_FINAL_EQ_DIR = $(L40)/equivalence_final_rtl

# $(call L40_RTL_EQ_INPUTS,folder,netlist)
define L40_RTL_EQ_INPUTS
rm -rf $(1)/in && mkdir -p $(1)/in
$(call REFERENCE_IN,$(1),$(R40_RTL)) > $(1)/reference.log 2>&1 || { tail -30 $(1)/reference.log; exit 1; }
$(call EQ_NETLIST_IN,$(1),$(2))
cp -r $(R40)/synth_stages $(1)/in/stages
$(call EQ_JOB_IN,$(1))
endef

.PHONY: equivalence-place-revd equivalence-place-revd-fault equivalence-final-revd-rtl

equivalence-place-revd: $(L40_RTL_EQ_DIR)/passed

$(L40_RTL_EQ_DIR)/equivalence.key: $(L40)/place.odb FORCE
	$(call content_key,$(L40)/place.v $(R40)/synth.v $(R40_RTL) $(EQ_INPUTS),$(call REFERENCE_IN,$(L40_RTL_EQ_DIR),$(R40_RTL)),$(SYNTHESIS_VERSION); $(EQUIVALENCE_VERSION))

$(L40_RTL_EQ_DIR)/passed: $(L40_RTL_EQ_DIR)/equivalence.key
	$(call L40_RTL_EQ_INPUTS,$(L40_RTL_EQ_DIR),$(L40)/place.v)
	$(call EQUIVALENCE_IN,$(L40_RTL_EQ_DIR)) > $(L40_RTL_EQ_DIR)/equivalence.out 2>&1 || { tail -5 $(L40_RTL_EQ_DIR)/equivalence.out; exit 1; }
	@tail -1 $(L40_RTL_EQ_DIR)/equivalence.out
	touch $@

# The same proof on a copy of the placed netlist with an inverter in front of
# PARITY_ERRORS bit 0 must fail, at the read data bit that returns it
equivalence-place-revd-fault: $(L40)/place.odb
	rm -rf $(L40_RTL_EQ_FAULT_DIR) && mkdir -p $(L40_RTL_EQ_FAULT_DIR)
	sed -f tests/cases/revd_place_parity_inverted.sed $(L40)/place.v > $(L40_RTL_EQ_FAULT_DIR)/place.v
	! cmp -s $(L40)/place.v $(L40_RTL_EQ_FAULT_DIR)/place.v
	$(call L40_RTL_EQ_INPUTS,$(L40_RTL_EQ_FAULT_DIR),$(L40_RTL_EQ_FAULT_DIR)/place.v)
	! $(call EQUIVALENCE_IN,$(L40_RTL_EQ_FAULT_DIR)) > $(L40_RTL_EQ_FAULT_DIR)/equivalence.out 2>&1
	grep -q 'NOT-EQUIVALENT' $(L40_RTL_EQ_FAULT_DIR)/equivalence.out
	grep -q 'Found difference for PO: lite_rdata\[0\] ' $(L40_RTL_EQ_FAULT_DIR)/equivalence.out
	@tail -1 $(L40_RTL_EQ_FAULT_DIR)/equivalence.out

equivalence-final-revd-rtl: $(L40_FINAL_EQ_DIR)/passed

$(L40_FINAL_EQ_DIR)/equivalence.key: $(L40)/final.odb FORCE
	$(call content_key,$(L40)/final.v $(R40)/synth.v $(R40_RTL) $(EQ_INPUTS),$(call REFERENCE_IN,$(L40_FINAL_EQ_DIR),$(R40_RTL)),$(SYNTHESIS_VERSION); $(EQUIVALENCE_VERSION))

$(L40_FINAL_EQ_DIR)/passed: $(L40_FINAL_EQ_DIR)/equivalence.key
	$(call L40_RTL_EQ_INPUTS,$(L40_FINAL_EQ_DIR),$(L40)/final.v)
	$(call EQUIVALENCE_IN,$(L40_FINAL_EQ_DIR)) > $(L40_FINAL_EQ_DIR)/equivalence.out 2>&1 || { tail -5 $(L40_FINAL_EQ_DIR)/equivalence.out; exit 1; }
	@tail -1 $(L40_FINAL_EQ_DIR)/equivalence.out
	touch $@

# Sign-off's function checks of revision D, on release 4.0's RTL and bench
.PHONY: ci-signoff-revd

ci-signoff-revd: $(R40)/rtl.done $(R40)/tb.done
	signoff run signoff/denc_900_revd.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/ci_revd

# Release 3.1's gate proof on revision D's final netlist, over all 22 macros:
# each gate found from its macro's clock net, its ENA equal to the macro's
# ce_in with scan_en at 0 and every register, macro output and input free
L40_GATES = eco/release40/macro_gates.txt
L40_GATE_DIR = $(L40)/gate_proof
L40_GATE_FAULT_DIR = $(L40)/gate_proof_fault
L40_GATE_PROOF = python3 scripts/gate_proof.py --points $(L40_GATES) --platform $(FLOW_HOME)/platforms/asap7 \
    --cells $(GATE_PROOF_CELLS) --boxes $(GATE_PROOF_BOXES)
L40_GATE_PROOF_INPUTS = scripts/gate_proof.py scripts/macro_gate_points.py scripts/flat_netlist.py $(L40_GATES)

.PHONY: gate-proof-revd gate-proof-revd-fault

gate-proof-revd: $(L40_GATE_DIR)/passed

$(L40_GATE_DIR)/gate_proof.key: $(L40)/final.odb FORCE
	$(call content_key,$(L40_NETLIST) $(L40_GATE_PROOF_INPUTS),$(L40_GATE_PROOF),yosys -V)

$(L40_GATE_DIR)/passed: $(L40_GATE_DIR)/gate_proof.key
	rm -f $@
	$(L40_GATE_PROOF) --netlist $(L40_NETLIST) --work $(L40_GATE_DIR) --report $(L40_GATE_DIR)/gate_proof.rpt \
	    > $(L40_GATE_DIR)/gate_proof.out 2>&1 || { cat $(L40_GATE_DIR)/gate_proof.out; exit 1; }
	@cat $(L40_GATE_DIR)/gate_proof.out
	touch $@

# $(call L40_GATE_PROOF_FAULT,case): the proof on a copy of the netlist that
# the case's sed script changes, which must fail
define L40_GATE_PROOF_FAULT
mkdir -p $(L40_GATE_FAULT_DIR)/$(1)
sed -f tests/cases/release40_gate_$(1).sed $(L40_NETLIST) > $(L40_GATE_FAULT_DIR)/$(1)/netlist.v
! cmp -s $(L40_NETLIST) $(L40_GATE_FAULT_DIR)/$(1)/netlist.v
! $(L40_GATE_PROOF) --netlist $(L40_GATE_FAULT_DIR)/$(1)/netlist.v --work $(L40_GATE_FAULT_DIR)/$(1) \
    --report $(L40_GATE_FAULT_DIR)/$(1)/gate_proof.rpt > $(L40_GATE_FAULT_DIR)/$(1)/gate_proof.out 2>&1
@grep '^FAIL ' $(L40_GATE_FAULT_DIR)/$(1)/gate_proof.out
endef

# Four bad copies, each of which must fail on its own macros alone, parity
# macros among them: lane 2's odd parity gate on the even one's enable, lane
# 1's even parity gate on an OR of its ce and lane 0's, the outputs of lane
# 0's odd parity gate and lane 1's even bank gate swapped, and the test
# enable of lane 3's even parity gate tied to 1 and of its odd one to a tie
# cell
gate-proof-revd-fault: $(L40)/final.odb
	rm -rf $(L40_GATE_FAULT_DIR) && mkdir -p $(L40_GATE_FAULT_DIR)
	$(call L40_GATE_PROOF_FAULT,enable_cut)
	grep -q '^FAIL u_lane2/u_parity_odd/u_ram: equality FAIL ' $(L40_GATE_FAULT_DIR)/enable_cut/gate_proof.out
	test "$$(grep -c '^PASS ' $(L40_GATE_FAULT_DIR)/enable_cut/gate_proof.out)" -eq 21

	$(call L40_GATE_PROOF_FAULT,enable_ored)
	grep -q '^FAIL u_lane1/u_parity_even/u_ram: equality FAIL .*; structure PASS ' \
	    $(L40_GATE_FAULT_DIR)/enable_ored/gate_proof.out
	test "$$(grep -c '^PASS ' $(L40_GATE_FAULT_DIR)/enable_ored/gate_proof.out)" -eq 21

	$(call L40_GATE_PROOF_FAULT,outputs_swapped)
	grep -q '^FAIL u_lane0/u_parity_odd/u_ram: equality FAIL .*; gate u_lane1/u_bank_even/u_clock_gate/u_icg;' \
	    $(L40_GATE_FAULT_DIR)/outputs_swapped/gate_proof.out
	grep -q '^FAIL u_lane1/u_bank_even/u_ram: equality FAIL .*; gate u_lane0/u_parity_odd/u_clock_gate/u_icg;' \
	    $(L40_GATE_FAULT_DIR)/outputs_swapped/gate_proof.out
	test "$$(grep -c '^PASS ' $(L40_GATE_FAULT_DIR)/outputs_swapped/gate_proof.out)" -eq 20

	$(call L40_GATE_PROOF_FAULT,test_enable_tied)
	grep -q "^FAIL u_lane3/u_parity_even/u_ram: equality PASS .*; structure FAIL (SE is tied to 1'b1)" \
	    $(L40_GATE_FAULT_DIR)/test_enable_tied/gate_proof.out
	grep -q '^FAIL u_lane3/u_parity_odd/u_ram: equality PASS .*; structure FAIL (SE stops at net .*TIEHIx1_' \
	    $(L40_GATE_FAULT_DIR)/test_enable_tied/gate_proof.out
	test "$$(grep -c '^PASS ' $(L40_GATE_FAULT_DIR)/test_enable_tied/gate_proof.out)" -eq 20
	@echo "gate-proof-revd-fault: the proof fails on all four bad copies"

TOP = ktx

# the grade: the product grade at 1.09375 GHz by default, or GRADE=1250 for the speed grade at 1.25 GHz,
# each with its own build folder, functional constraints, configurations and design file
GRADE ?=
ifeq ($(GRADE),1250)
B = build/1250
CONFIG = ktx_1250
FUNC_SDC = constraints/func_1250.sdc
RTL_DEFINES = KTX_GRADE_1250
else ifeq ($(GRADE),)
B = build
CONFIG = ktx
FUNC_SDC = constraints/func.sdc
RTL_DEFINES =
else
$(error GRADE is empty for the product grade or 1250, not $(GRADE))
endif
export BUILD = $(B)
export FUNC_SDC

# both grades place the west pins where release 1.0 has them
export FLOORPLAN_PINS = tests/cases/release_1.0_pins.txt

# setup repair keeps every buffer in both grades: sign-off wants a buffer between each port and the logic,
# and the repair took out those of apb_pwdata[13] at 800 ps and of apb_pwdata[1], [9] and [23] in the product
# grade with spares
export KEEP_BUFFERS = 1
mode_sdc = $(if $(filter func,$(1)),$(FUNC_SDC),constraints/$(1).sdc)

include tools/tools.mk
include tools/checks.mk
include scripts/checks.mk

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM = $(FLOW_HOME)/platforms/asap7
SHELL = /bin/bash
.SHELLFLAGS = -eo pipefail -c

RTL = $(shell grep -v '^\s*\(#\|$$\)' rtl/files.f)
LIBERTY = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	$(PLATFORM)/lib/NLDM/fakeram_256x128.lib $(PLATFORM)/lib/NLDM/fakeram7_256x256.lib
LAYOUT_SCRIPTS = flow/setup.tcl flow/scan.tcl flow/spares.tcl flow/pdn.tcl tools/hooks/stage.tcl

.PHONY: all synth floorplan place constrained constrained-bad early picture equivalence ci-flow signoff clean FORCE
all: place

# content stamps
# a stamp is rewritten only when the hash of its inputs changes, so a stage reruns on new content and never on a new date
define stamp
	@mkdir -p $(B)/stamps
	@{ sha256sum $(1); echo '$(TOOL_VERSIONS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(B)/stamps/lib: FORCE
	$(call stamp,$(LIBERTY))

$(B)/stamps/synth: $(B)/lib/done FORCE
	$(call stamp,$(RTL) rtl/files.f $(FUNC_SDC) tools/synth.tcl tools/tools.mk $(B)/lib/done)

$(B)/stamps/floorplan: $(B)/synth/$(TOP).v FORCE
	$(call stamp,$(B)/synth/$(TOP).v $(FUNC_SDC) $(LAYOUT_SCRIPTS) flow/floorplan.tcl tools/tools.mk $(FLOORPLAN_PINS))

$(B)/stamps/place: $(B)/floorplan/$(TOP).def FORCE
	$(call stamp,$(B)/floorplan/$(TOP).def $(FUNC_SDC) $(LAYOUT_SCRIPTS) flow/place.tcl tools/tools.mk)

# run-time copies of the slow liberty, unpacked
$(B)/lib/done: $(B)/stamps/lib
	mkdir -p $(B)/lib
	for file in $(LIBERTY); do \
		case $$file in *.gz) gzip -dc $$file > $(B)/lib/$$(basename $$file .gz) ;; *) cp $$file $(B)/lib/ ;; esac; \
	done
	sha256sum $(B)/lib/*.lib > $@

# stages
synth: $(B)/synth/$(TOP).v
$(B)/synth/$(TOP).v: $(B)/stamps/synth
	$(synthesize)

floorplan: $(B)/floorplan/$(TOP).def
$(B)/floorplan/$(TOP).def: $(B)/stamps/floorplan
	$(call layout,floorplan)

place: $(B)/place/$(TOP).def
$(B)/place/$(TOP).def: $(B)/stamps/place
	$(call layout,place)

# untimed ports and pins in each mode, each of which must be on that mode's written list
UNTIMED = $(foreach mode,func shift capture,$(mode)=$(B)/place/unconstrained_$(mode).txt)
constrained: $(B)/place/$(TOP).def
	$(call check_mode,func)
	$(call check_mode,shift)
	$(call check_mode,capture)
	python3 scripts/untimed.py constraints/untimed.tsv $(UNTIMED)

# a false path by mistake on one functional register
constrained-bad: $(B)/place/$(TOP).def
	$(call check_mode,func,tests/cases/func_false_path.sdc,func_bad)
	! python3 scripts/untimed.py constraints/untimed.tsv func=$(B)/place/unconstrained_func_bad.txt \
		> $(B)/place/untimed_bad.log 2>&1
	grep 'FAIL func: u_framer.u_out.m_axis_tdata.5.$$_DFFE_PP_/D is untimed and not on the list' $(B)/place/untimed_bad.log

# constraints and taps on the placed design
early: $(B)/place/$(TOP).def
	signoff run signoff/$(CONFIG).toml --early $(B)/place/$(TOP).def --out $(B)/signoff/early -j $(THREADS)

# layout picture
picture: $(B)/place/$(TOP).png
$(B)/place/$(TOP).png: $(B)/place/$(TOP).def flow/picture.tcl
	PICTURE_DEF=$(B)/place/$(TOP).def PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(B)/place/picture.log 2>&1

# placed netlist against the rtl
equivalence: $(B)/place/$(TOP).def
	$(call equivalence,$(B)/place/$(TOP).v)

# the product grade's synthesized netlist is byte for byte the one that run repair_1 signed off
.PHONY: release-netlist
release-netlist: build/synth/$(TOP).v
	sha256sum -c tests/cases/product_netlist.sha256

# the bad cases of the constraint check and the netlist hash run on the product grade, whose registers they name
ci-flow: place constrained early equivalence $(if $(GRADE),,constrained-bad release-netlist)

# verification
UNIT_BENCHES = aes_lane ghash keysched framer framer_fast regs context
UNIT_DIR = $(B)/unit

.PHONY: model model-check unit function proof checks-ci ci
model:
	model/murphi/run_models.sh $(B)/model

# the key schedule loads nothing while its clock gate is closed, from a start of zeros; both output
# stages give the same ports after a reset, their covers are reached, and read pointers stepping on
# emit break that (outside CI)
proof:
	mkdir -p $(B)/proof
	sby -f -d $(B)/proof/keysched_idle tests/formal/keysched_idle.sby > $(B)/proof/keysched_idle.log 2>&1 \
		|| { tail -20 $(B)/proof/keysched_idle.log; exit 1; }
	grep "DONE (PASS" $(B)/proof/keysched_idle.log
	sby -f -d $(B)/proof/ready_slice tests/formal/ready_slice.sby prove > $(B)/proof/ready_slice.log 2>&1 \
		|| { tail -20 $(B)/proof/ready_slice.log; exit 1; }
	grep "DONE (PASS" $(B)/proof/ready_slice.log
	sby -f -d $(B)/proof/ready_slice_reach tests/formal/ready_slice.sby reach > $(B)/proof/ready_slice_reach.log 2>&1 \
		|| { tail -20 $(B)/proof/ready_slice_reach.log; exit 1; }
	grep "DONE (PASS" $(B)/proof/ready_slice_reach.log
	! sby -f -d $(B)/proof/ready_slice_broken tests/formal/ready_slice.sby broken > $(B)/proof/ready_slice_broken.log 2>&1
	grep "DONE (FAIL" $(B)/proof/ready_slice_broken.log

model-check:
	python3 model/test_model.py
	mkdir -p $(B)/model
	python3 model/gen_cases.py -o $(B)/model/model_vectors.hex
	cmp $(B)/model/model_vectors.hex tests/cases/model_vectors.hex

UNIT_aes_lane = rtl/ktx_aes_sbox.v rtl/ktx_aes_lane.v
UNIT_ghash = rtl/ktx_ghash.v
UNIT_keysched = rtl/ktx_sha256.v rtl/ktx_keysched.v
UNIT_framer = tests/unit/framer_model_pkg.sv tests/unit/framer_lane_model.sv tests/unit/framer_ghash_model.sv \
	rtl/ktx_fifo.v rtl/ktx_framer_in.v rtl/ktx_framer_xor.v rtl/ktx_framer_hash.v rtl/ktx_framer_out.v rtl/ktx_framer.v
# the framer bench again, with the speed grade's registered ready
UNIT_framer_fast = $(UNIT_framer)
UNIT_BENCH_framer_fast = framer
UNIT_FLAGS_framer_fast = -GREADY_SLICE=1
UNIT_regs = rtl/ktx_sync.v rtl/ktx_reset_sync.v rtl/ktx_handshake.v rtl/ktx_regs.v
UNIT_context = tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x128.v tb/models/fakeram7_256x256.v \
	rtl/ktx_clock_gate.v rtl/ktx_sram_256x128.v rtl/ktx_sram_256x256.v rtl/ktx_context.v
VERILATOR_UNIT = verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style

# a bench entry runs tests/unit/NAME_tb.sv, or the bench that UNIT_BENCH_NAME names, with UNIT_FLAGS_NAME
unit_tb = $(or $(UNIT_BENCH_$(1)),$(1))_tb

unit: $(foreach bench,$(UNIT_BENCHES),$(UNIT_DIR)/$(bench).pass)
$(UNIT_DIR)/%.pass: $(RTL) FORCE
	mkdir -p $(UNIT_DIR)
	$(VERILATOR_UNIT) --Mdir $(UNIT_DIR)/$* --top-module $(call unit_tb,$*) $(UNIT_FLAGS_$*) $(UNIT_$*) \
		tests/unit/$(call unit_tb,$*).sv > $(UNIT_DIR)/$*.build.log 2>&1 || { tail -20 $(UNIT_DIR)/$*.build.log; exit 1; }
	$(UNIT_DIR)/$*/V$(call unit_tb,$*) > $(UNIT_DIR)/$*.log 2>&1 || { tail -20 $(UNIT_DIR)/$*.log; exit 1; }
	! grep -q FAIL $(UNIT_DIR)/$*.log
	grep "^PASS" $(UNIT_DIR)/$*.log | tail -1
	touch $@

function:
	signoff run signoff/$(CONFIG).toml --only lock,design,bench,mutants,coverage --out $(B)/signoff/function -j $(THREADS)

# the project's benches beside the locked one, which the sign-off command counts for coverage and mutants but
# does not run: each is built here on the rtl of EXTRA_SOURCES and run with its plusargs at the grade's period,
# and passes only with BENCH PASS as its last line ahead of the simulator's report
EXTRA_BENCHES = ktx_staging_tb ktx_install_race_tb ktx_ordering_tb
EXTRA_RUNS_ktx_staging_tb = +seed=1 +seed=2
EXTRA_RUNS_ktx_install_race_tb = +seed=1
EXTRA_RUNS_ktx_ordering_tb = +seed=1
EXTRA_SOURCES ?= .
EXTRA_DIR ?= $(B)/extra
EXTRA_PERIOD = $(shell python3 -c "import json; print(json.load(open('$(REACH_DESIGN)'))['clocks'][0]['period_ns'])")
.PHONY: extra-benches
extra-benches:
	mkdir -p $(EXTRA_DIR)
	for bench in $(EXTRA_BENCHES); do \
		$(VERILATOR_UNIT) $(addprefix -D,$(RTL_DEFINES)) --Mdir $(EXTRA_DIR)/$$bench --top-module $$bench \
			$(if $(filter .,$(EXTRA_SOURCES)),-f rtl/files.f,-f $(EXTRA_SOURCES)/files.f) tb/models/*.v \
			+incdir+$(EXTRA_SOURCES)/tb tests/bench/$$bench.sv > $(EXTRA_DIR)/$$bench.build.log 2>&1 \
			|| { tail -20 $(EXTRA_DIR)/$$bench.build.log; exit 1; }; \
	done
	status=0; \
	for run in $(foreach bench,$(EXTRA_BENCHES),$(foreach arg,$(EXTRA_RUNS_$(bench)),$(bench):$(arg))); do \
		bench=$${run%%:*}; arg=$${run#*:}; log=$(EXTRA_DIR)/$$bench-$${arg//[+=]/}.log; \
		$(EXTRA_DIR)/$$bench/V$$bench $$arg +period_ns=$(EXTRA_PERIOD) > $$log 2>&1 || true; \
		if grep -v "^- " $$log | tail -1 | grep -qx "BENCH PASS" && ! grep -q "BENCH FAIL" $$log; then \
			echo "$$bench $$arg at $(EXTRA_PERIOD) ns: BENCH PASS"; \
		else \
			echo "$$bench $$arg at $(EXTRA_PERIOD) ns: FAIL"; tail -5 $$log; status=1; \
		fi; \
	done; \
	exit $$status

# revision 2's bench on its patched rtl
.PHONY: rev2-bench
rev2-bench: $(B)/rev2/src/done
	signoff run signoff/$(CONFIG)_rev2.toml --only design,bench --out $(B)/signoff/rev2_bench -j $(THREADS)
	$(MAKE) extra-benches EXTRA_SOURCES=$(B)/rev2/src EXTRA_DIR=$(B)/rev2/extra

checks-ci: place
	$(MAKE) check-floorplan check-vt-mix check-chains check-reset-x check-scan check-spares
	$(MAKE) check-floorplan-bad check-pins-bad check-vt-mix-bad check-vt-mix-rvt-bad check-chains-bad check-reset-x-bad check-scan-bad \
		check-spares-bad

# the function checks, the layout checks and the project's and revision 2's benches run side by side, each
# at $(THREADS) threads
.PHONY: ci-function ci-layout ci-benches
ci:
	$(MAKE) -j3 ci-function ci-layout ci-benches

ci-function:
	$(MAKE) model-check unit function

ci-benches:
	$(MAKE) extra-benches rev2-bench

ci-layout:
	$(MAKE) ci-flow checks-ci
	$(MAKE) GRADE=1250 THREADS=$(THREADS_1250) ci-flow
	$(MAKE) GRADE=1250 THREADS=$(THREADS_1250) check-spares

# clock tree, routing, ECO, final views and GDS
include flow/backend.mk
include tests/reach/reach.mk

# leakage recovery on the closed layout
include flow/leakage.mk

# revision 2, a metal-only change on the delivered layout
include flow/rev2.mk

# sign-off of one grade: the closed layout and the project's own checks on it, then the leakage ECO on its
# database with its own sign-off and checks, then the hand-off views of the ECO's layout, which is the delivered one
# every check runs, and any miss fails the target; the command writes its figures to runs/signoff.csv
# one sign-off run at a time on the machine, since two of them with the other grade's timing sessions ran out of memory
SIGNOFF_FLAGS ?= --record
SIGNOFF_LOCK_FILE ?= build/.signoff.lock
SIGNOFF_LOCK = flock $(SIGNOFF_LOCK_FILE)
FINAL_CHECKS = CHECK_DIR=$(B)/checks/final CHECK_DEF=$(B)/final/$(TOP).def CHECK_NETLIST=$(B)/final/$(TOP).v

# grades whose revision 2 patch in eco/ and fingerprint in tests/cases/ fit the current delivered layout
REV2_GRADES ?= product 1250
REV2_HERE = $(if $(GRADE),$(filter $(GRADE),$(REV2_GRADES)),$(filter product,$(REV2_GRADES)))
.PHONY: grade-signoff
grade-signoff: $(B)/final/$(TOP).gds
	status=0; \
	$(SIGNOFF_LOCK) signoff run signoff/$(CONFIG).toml $(SIGNOFF_FLAGS) --out $(B)/signoff/full -j $(THREADS) || status=1; \
	for check in check-floorplan check-vt-mix check-chains check-reset-x-netlist check-scan clocks worst-paths; do \
		$(MAKE) $(FINAL_CHECKS) $$check || status=1; \
	done; \
	$(MAKE) leakage-signoff SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" || status=1; \
	$(MAKE) near-limit || status=1; \
	$(MAKE) views views-compare || status=1; \
	$(if $(REV2_HERE),$(MAKE) rev2-signoff SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" || status=1;) \
	exit $$status

# both grades side by side, or one alone with GRADES=product or GRADES=1250
# the product grade runs at THREADS and the speed grade at THREADS_1250, the counts at which their layouts repeat
GRADES ?= product 1250
THREADS_1250 ?= 7
grade_settings = $(if $(filter product,$(1)),GRADE= THREADS=$(THREADS),GRADE=1250 THREADS=$(THREADS_1250))
.PHONY: signoff release $(foreach grade,product 1250,signoff-$(grade) release-$(grade))
signoff:
	mkdir -p build
	$(MAKE) -j2 $(foreach grade,$(GRADES),signoff-$(grade))
signoff-product signoff-1250: signoff-%:
	$(MAKE) $(call grade_settings,$*) grade-signoff

# the release bars on every configuration, after make signoff has recorded their figures in runs/signoff.csv:
# nothing may be open, and each run's figures must match that record; the command takes --release or --record,
# not both, so these are runs of their own
release:
	mkdir -p build
	$(MAKE) -j2 $(foreach grade,$(GRADES),release-$(grade))
release-product release-1250: release-%:
	$(MAKE) $(call grade_settings,$*) release-closed release-leakage $(if $(filter $*,$(REV2_GRADES)),release-rev2)

.PHONY: release-closed release-leakage release-rev2
release-closed:
	$(SIGNOFF_LOCK) signoff run signoff/$(CONFIG).toml --release --out $(B)/signoff/release_closed -j $(THREADS)
release-leakage:
	$(SIGNOFF_LOCK) signoff run signoff/$(CONFIG)_leakage.toml --release --out $(B)/signoff/release_leakage -j $(THREADS)
release-rev2:
	$(SIGNOFF_LOCK) signoff run signoff/$(CONFIG)_rev2.toml --release --out $(B)/signoff/release_rev2 -j $(THREADS)

clean:
	rm -rf $(B)/stamps $(B)/lib $(B)/synth $(B)/floorplan $(B)/place $(B)/cts $(B)/route $(B)/eco $(B)/final \
		$(B)/leakage $(B)/views $(B)/signoff $(B)/checks $(B)/rev2 $(B)/rev2_edit $(B)/rev2_join $(B)/rev2_route $(B)/rev2_finish \
		$(B)/views_rev2

FORCE:

# hand-off views of the delivered layout
include flow/views.mk

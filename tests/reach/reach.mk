REACH_DIR = $(B)/reach
REACH_DESIGN = $(if $(filter 1250,$(GRADE)),design_1250.json,design.json)
REACH_PERIOD = $(shell python3 -c "import json; print(json.load(open('$(REACH_DESIGN)'))['clocks'][0]['period_ns'])")
REACH_RUNS = $(shell python3 -c "import json; [print(r.replace(' ', ',')) for r in json.load(open('$(REACH_DESIGN)'))['bench']['plusargs']]")

.PHONY: bench-reach bench-reach-bad

$(REACH_DIR)/obj/Vktx_reach_tb: tests/reach/ktx_reach_tb.sv $(RTL) tb/ktx_tb.sv $(wildcard tb/ktx_*.svh) FORCE
	mkdir -p $(REACH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style $(addprefix -D,$(RTL_DEFINES)) \
		--Mdir $(REACH_DIR)/obj --top-module ktx_reach_tb -f rtl/files.f tb/models/*.v -f tb/bench.f \
		tests/reach/ktx_reach_tb.sv > $(REACH_DIR)/build.log 2>&1 || { tail -20 $(REACH_DIR)/build.log; exit 1; }

# every run of the design file at its first clock's period, each log judged by the script
bench-reach: $(REACH_DIR)/obj/Vktx_reach_tb
	status=0; for run in $(REACH_RUNS); do \
		log=$(REACH_DIR)/$$(echo $$run | tr -d + | tr =, -_).log; \
		$< $${run//,/ } +period_ns=$(REACH_PERIOD) > $$log 2>&1; \
		echo "$$run at $(REACH_PERIOD) ns"; \
		python3 scripts/bench_reach.py $$log --test $$(echo $$run | sed 's/^+test=\([a-z_]*\).*/\1/') || status=1; \
	done; exit $$status

# the flag_banks log with the install event deliveries of flow 225 moved 100 cycles later, away from every
# record start of flow 33
bench-reach-bad: $(REACH_DIR)/test-flag_banks.log
	awk '$$4 == "clear" && $$5 == 225 && $$6 == 1 { $$2 += 100 } { print }' $< > $(REACH_DIR)/flag_banks_bad.log
	! python3 scripts/bench_reach.py $(REACH_DIR)/flag_banks_bad.log --test flag_banks > $(REACH_DIR)/flag_banks_bad.out
	grep "FAIL flag_banks: no record start fell in the cycle of an event delivery" $(REACH_DIR)/flag_banks_bad.out

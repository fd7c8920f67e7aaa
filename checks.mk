# DFT AND POWER CHECKS
# Included by the Makefile after tools/tools.mk. Each check works on copies of a level's database
# in its own folder, so that a flow running at the same time cannot change what it reads.
include tools/sim.mk

DFT ?= build/dft
DFT_THREADS ?= 4
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

# The final databases, with the parasitics extracted from their routes
DFT_PART_DB ?= build/bti_partition/13_finish.odb
DFT_TOP_DB ?= build/titanite_bti/11_finish.odb
DFT_PART_SPEF ?= build/bti_partition/12_eco.spef
DFT_TOP_SPEF ?= build/titanite_bti/final/titanite_bti.spef
DFT_PART_VIEW ?= build/bti_partition/views/bti_partition_typ.lib
DFT_RTL ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

DFT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
DFT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
DFT_SRAMS := 512x64 256x32 64x64
DFT_LIBERTY := $(DFT_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(foreach size,$(DFT_SRAMS),$(DFT_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_typ_1p20V_25C.lib)
DFT_MODELS := $(DFT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(DFT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(foreach size,$(DFT_SRAMS),$(DFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) \
    $(DFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
DFT_BENCH := tb/titanite_bti_tb.sv $(wildcard tb/bench_*.sv)

# $(call file_list,LIST,FILES): one absolute path a line
define file_list
mkdir -p $(dir $(1))
printf '%s\n' $(abspath $(2)) > $(1)
endef

# COPIES AND NETLISTS
$(DFT)/copies/bti_partition.odb: $(DFT_PART_DB)
	mkdir -p $(@D)
	cp $< $@

$(DFT)/copies/titanite_bti.odb: $(DFT_TOP_DB)
	mkdir -p $(@D)
	cp $< $@

$(DFT)/copies/bti_partition.spef: $(DFT_PART_SPEF)
	mkdir -p $(@D)
	cp $< $@

$(DFT)/copies/titanite_bti.spef: $(DFT_TOP_SPEF)
	mkdir -p $(@D)
	cp $< $@

$(DFT)/copies/bti_partition_typ.lib: $(DFT_PART_VIEW)
	mkdir -p $(@D)
	cp $< $@

$(DFT)/copies/%.v: private THREADS = $(DFT_THREADS)
$(DFT)/copies/%.v: $(DFT)/copies/%.odb scripts/write_netlist.tcl
	$(call layout,scripts/write_netlist.tcl,$(DFT)/copies,netlist_$*,NETLIST_DB=$< NETLIST_OUT=$@)

DFT_PART_NETLIST := $(DFT)/copies/bti_partition.v
DFT_TOP_NETLIST := $(DFT)/copies/titanite_bti.v
DFT_NETLISTS := $(DFT_TOP_NETLIST) $(DFT_PART_NETLIST)
DFT_ALL_LIBERTY := $(DFT_LIBERTY) $(DFT)/copies/bti_partition_typ.lib

# SCAN SHIFT
# The partition alone, and the top with the partition's netlist in each of its four places, so
# that all 20 chains are shifted through their ports.
$(DFT)/scan/bti_partition/chains.txt: $(DFT_PART_NETLIST) scripts/scan_chains.py scripts/netlist.py
	mkdir -p $(@D)
	$(PYTHON) scripts/scan_chains.py --netlist $(DFT_PART_NETLIST) --top bti_partition --liberty $(DFT_LIBERTY) \
	    --clocks clk --resets rst_n --setup $(@D)/scan_setup.svh --dut $(@D)/scan_dut.svh > $@ \
	    || { cat $@; exit 1; }

$(DFT)/scan/titanite_bti/chains.txt: $(DFT_NETLISTS) $(DFT)/copies/bti_partition_typ.lib scripts/scan_chains.py scripts/netlist.py
	mkdir -p $(@D)
	$(PYTHON) scripts/scan_chains.py --netlist $(DFT_NETLISTS) --top titanite_bti --liberty $(DFT_LIBERTY) \
	    --clocks clk acq_clk jtag_tck --resets rst_n acq_rst_n jtag_trst_n \
	    --setup $(@D)/scan_setup.svh --dut $(@D)/scan_dut.svh > $@ || { cat $@; exit 1; }

$(DFT)/scan/bti_partition/files.f: $(DFT_PART_NETLIST)
	$(call file_list,$@,tb/scan_shift_tb.sv $(DFT_PART_NETLIST) $(DFT_MODELS))

$(DFT)/scan/titanite_bti/files.f: $(DFT_NETLISTS)
	$(call file_list,$@,tb/scan_shift_tb.sv $(DFT_NETLISTS) $(DFT_MODELS))

$(DFT)/scan/%/shift.log: $(DFT)/scan/%/chains.txt $(DFT)/scan/%/files.f tb/scan_shift_tb.sv
	$(call simulate,$(@D),$(@D)/files.f,scan_shift_tb,$@) || { tail -30 $(abspath $@); exit 1; }
	cat $(@D)/chains.txt
	grep -E "^chain|reset nets|SCAN SHIFT" $@

dft-scan: $(DFT)/scan/bti_partition/shift.log $(DFT)/scan/titanite_bti/shift.log

# SCAN CAPTURE
# A load, one capture cycle with scan_en low in test mode, and an unload behind a second pattern.
# The partition alone gets seq_clk_en high, since the top drives its root gate from a flop.
DFT_CAPTURE_PART_ARGS := --netlist $(DFT_PART_NETLIST) --top bti_partition --clocks clk --resets rst_n --tie-high seq_clk_en
DFT_CAPTURE_TOP_ARGS := --netlist $(DFT_NETLISTS) --top titanite_bti --clocks clk acq_clk jtag_tck \
    --resets rst_n acq_rst_n jtag_trst_n

$(DFT)/capture/bti_partition/chains.txt: $(DFT_PART_NETLIST) scripts/scan_capture.py scripts/scan_chains.py scripts/netlist.py
	mkdir -p $(@D)
	$(PYTHON) scripts/scan_capture.py $(DFT_CAPTURE_PART_ARGS) --liberty $(DFT_LIBERTY) --out $(@D) > $@ || { cat $@; exit 1; }

$(DFT)/capture/titanite_bti/chains.txt: $(DFT_NETLISTS) scripts/scan_capture.py scripts/scan_chains.py scripts/netlist.py
	mkdir -p $(@D)
	$(PYTHON) scripts/scan_capture.py $(DFT_CAPTURE_TOP_ARGS) --liberty $(DFT_LIBERTY) --out $(@D) > $@ || { cat $@; exit 1; }

$(DFT)/capture/bti_partition/files.f: $(DFT_PART_NETLIST)
	$(call file_list,$@,tb/scan_capture_tb.sv $(DFT_PART_NETLIST) $(DFT_MODELS))

$(DFT)/capture/titanite_bti/files.f: $(DFT_NETLISTS)
	$(call file_list,$@,tb/scan_capture_tb.sv $(DFT_NETLISTS) $(DFT_MODELS))

$(DFT)/capture/%/capture.log: $(DFT)/capture/%/chains.txt $(DFT)/capture/%/files.f tb/scan_capture_tb.sv
	$(call simulate,$(@D),$(@D)/files.f,scan_capture_tb,$@) || { tail -30 $(abspath $@); exit 1; }
	cat $(@D)/chains.txt
	grep -E "^capture:|^chain|reset nets|SCAN CAPTURE" $@

dft-capture: $(DFT)/capture/bti_partition/capture.log $(DFT)/capture/titanite_bti/capture.log

# scan_en held high at every scan pin of the partition, so that the capture cycle shifts instead
$(DFT)/bad/capture/files.f: $(DFT_PART_NETLIST) $(DFT)/capture/bti_partition/chains.txt
	mkdir -p $(@D)
	sed 's/\.SCE([^)]*)/.SCE(1'"'"'b1)/g' $(DFT_PART_NETLIST) > $(@D)/bti_partition.v
	cmp -s $(DFT_PART_NETLIST) $(@D)/bti_partition.v && { echo "no SCE pin found"; exit 1; } || true
	cp $(DFT)/capture/bti_partition/capture_*.svh $(DFT)/capture/bti_partition/capture_*.txt $(@D)/
	$(call file_list,$@,tb/scan_capture_tb.sv $(@D)/bti_partition.v $(DFT_MODELS))

dft-bad-capture: $(DFT)/bad/capture/files.f
	! ( $(call simulate,$(DFT)/bad/capture,$<,scan_capture_tb,$(DFT)/bad/capture/capture.log) )
	grep -E "^capture:|^chain [0-9]*:|SCAN CAPTURE" $(DFT)/bad/capture/capture.log
	grep -q "SCAN CAPTURE FAIL" $(DFT)/bad/capture/capture.log

# SCAN EXIT
# The bench on the final netlists of both levels, started by a load of every chain at the shift
# period and the exit from shift, then one frame of the idle case. The load is a random pattern,
# and again all ones, which leaves every reset synchronizer released when test_mode falls. The
# bench prints its verdict and ends with $finish whatever it found, so the log is read for the
# verdict. It is written aside and moved into place only when the check passes.
DFT_EXIT_CHAINS := $(DFT)/scan/titanite_bti/chains.txt
DFT_EXIT_PATTERNS := random ones

$(DFT)/scan_exit/files.f: $(DFT_NETLISTS)
	$(call file_list,$@,$(DFT_BENCH) $(DFT_NETLISTS) $(DFT_MODELS))

# $(call scan_exit,FOLDER,START,PATTERN,LOG): the shift length is that of the longest traced chain
define scan_exit
mkdir -p $(1)
cycles=$$(awk '/^scan_out/ && $$4 > n {n = $$4} END {print n + 0}' $(DFT_EXIT_CHAINS)); \
test "$$cycles" -gt 0 || { echo "no chain lengths in $(DFT_EXIT_CHAINS)"; exit 1; }; \
$(call simulate,$(1),$(DFT)/scan_exit/files.f,titanite_bti_tb,$(4),+test=scan_exit +start=$(2) \
    +scan_pattern=$(3) +shift_cycles=$$cycles +cases=$(abspath tests/cases)) || { tail -30 $(abspath $(4)); exit 1; }
endef

$(DFT)/scan_exit/%/run.log: $(DFT)/scan_exit/files.f $(DFT_EXIT_CHAINS) $(DFT_BENCH)
	$(call scan_exit,$(@D),scan,$*,$@.new)
	grep -E "^scan:|^CHECK|^BENCH" $@.new
	grep -q "^CHECKED 257 output beats in 1 frames" $@.new
	grep -q "^BENCH PASS" $@.new
	mv $@.new $@

dft-scan-exit: $(foreach pattern,$(DFT_EXIT_PATTERNS),$(DFT)/scan_exit/$(pattern)/run.log)

# FOUR-STATE RUN AFTER RESET
# The RTL with the kit's SRAM models, which start unknown, and the final netlists likewise.
$(DFT)/xprop/rtl/files.f: design.json
	$(call file_list,$@,tb/xprop_tb.sv $(DFT_RTL) $(DFT_MODELS))

$(DFT)/xprop/netlist/files.f: $(DFT_NETLISTS)
	$(call file_list,$@,tb/xprop_tb.sv $(DFT_NETLISTS) $(DFT_MODELS))

$(DFT)/xprop/%/run.log: $(DFT)/xprop/%/files.f tb/xprop_tb.sv $(DFT_RTL)
	$(call simulate,$(@D),$<,xprop_tb,$@) || { tail -40 $(abspath $@); exit 1; }
	tail -4 $@

dft-xprop: $(DFT)/xprop/rtl/run.log
dft-xprop-netlist: $(DFT)/xprop/netlist/run.log

# MEMORY BIST THROUGH THE TAP
# One MBIST_RUN over all 30 macros, read back through the TAP alone, on the RTL and on the final
# netlists. The fault run holds one read data bit of u_part2's geo1 macro at 0, and its target
# passes only if the run fails on that engine and macro alone. The partition netlist is flat, so
# its fault site takes the netlist's escaped name.
DFT_BIST_BENCH := tb/bist_tap_tb.sv tb/bench_tap_driver.sv
DFT_BIST_FAULT_BIT := 17

$(DFT)/bist/rtl/files.f: design.json
	$(call file_list,$@,$(DFT_BIST_BENCH) $(DFT_RTL) $(DFT_MODELS))
	printf '`define BIST_FAULT_NET dut.u_part2.u_geo1.u_macro.A_DOUT[%s]\n`define BIST_FAULT_MACRO 15\n' \
	    $(DFT_BIST_FAULT_BIT) > $(@D)/bist_setup.svh

$(DFT)/bist/netlist/files.f: $(DFT_NETLISTS)
	grep -q 'RM_IHPSG13_1P_512x64_c2_bm_bist \\u_geo1\.u_macro ' $(DFT_PART_NETLIST) \
	    || { echo "no u_geo1.u_macro in $(DFT_PART_NETLIST)"; exit 1; }
	$(call file_list,$@,$(DFT_BIST_BENCH) $(DFT_NETLISTS) $(DFT_MODELS))
	printf '`define BIST_FAULT_NET dut.u_part2.\\u_geo1.u_macro .A_DOUT[%s]\n`define BIST_FAULT_MACRO 15\n' \
	    $(DFT_BIST_FAULT_BIT) > $(@D)/bist_setup.svh

$(DFT)/bist/%/run.log: $(DFT)/bist/%/files.f $(DFT_BIST_BENCH) tests/cases/mbist_signatures.hex
	$(call simulate,$(@D),$<,bist_tap_tb,$@,+cases=$(abspath tests/cases)) || { tail -30 $(abspath $@); exit 1; }
	grep -E "^run:|^engine|BIST TAP" $@

# $(call bist_fault,LEVEL): the run with the fault, which must fail on u_part2 and macro 15 only
define bist_fault
! ( $(call simulate,$(DFT)/bist/$(1),$(DFT)/bist/$(1)/files.f,bist_tap_tb,$(DFT)/bist/$(1)/fault.log,+cases=$(abspath tests/cases) +fault) )
grep -E "^fault:|^run:|^macro|^engine|BIST TAP" $(DFT)/bist/$(1)/fault.log
test "$$(grep -c '^engine .*FAIL$$' $(DFT)/bist/$(1)/fault.log)" = 1
grep -q '^engine u_part2: FAIL flag 1, 6 of 7 .*FAIL$$' $(DFT)/bist/$(1)/fault.log
grep -q '^macro 15 ' $(DFT)/bist/$(1)/fault.log
endef

dft-bist: $(DFT)/bist/netlist/run.log
dft-bist-rtl: $(DFT)/bist/rtl/run.log

dft-bad-bist: $(DFT)/bist/netlist/files.f
	$(call bist_fault,netlist)

dft-bad-bist-rtl: $(DFT)/bist/rtl/files.f
	$(call bist_fault,rtl)

# GATED FLOPS
$(DFT)/gating/report.txt: $(DFT_NETLISTS) $(DFT)/copies/bti_partition_typ.lib scripts/gated_flops.py scripts/netlist.py
	mkdir -p $(@D)
	$(PYTHON) scripts/gated_flops.py --liberty $(DFT_ALL_LIBERTY) --level bti_partition $(DFT_PART_NETLIST) 4 clk \
	    --level titanite_bti $(DFT_TOP_NETLIST) 1 - > $@ || { cat $@; exit 1; }
	cat $@

dft-gating: $(DFT)/gating/report.txt

# POWER
# A run of the bench on the RTL finds where its power window starts, and the run on the netlists
# then writes the activity from there on. Its own run ends at the window's end and checks that
# the window starts where the first run found it.
DFT_POWER_RUNS := workload partial idle
DFT_PARTS := u_part0 u_part1 u_part2 u_part3

$(DFT)/power/rtl.f: design.json
	$(call file_list,$@,tb/power_tb.sv $(DFT_BENCH) $(DFT_RTL) $(DFT_MODELS))

$(DFT)/power/netlist.f: $(DFT_NETLISTS)
	$(call file_list,$@,tb/power_tb.sv $(DFT_BENCH) $(DFT_NETLISTS) $(DFT_MODELS))

.PRECIOUS: $(DFT)/power/%/window.log $(DFT)/scan/%/files.f $(DFT)/xprop/%/files.f $(DFT)/capture/%/files.f \
    $(DFT)/capture/%/chains.txt $(DFT)/bist/%/files.f $(DFT)/scan_exit/files.f

$(DFT)/power/%/window.log: $(DFT)/power/rtl.f tb/power_tb.sv $(DFT_BENCH) $(DFT_RTL)
	mkdir -p $(@D)
	$(call simulate,$(@D),$<,power_tb,$@,+test=$* +cases=$(abspath tests/cases)) || { tail -20 $(abspath $@); exit 1; }

$(DFT)/power/%/activity.saif: $(DFT)/power/%/window.log $(DFT)/power/netlist.f
	start=$$(sed -n 's/^WINDOW START \([0-9]*\) ps$$/\1/p' $<); test -n "$$start" || { echo "no window in $<"; exit 1; }; \
	$(call simulate,$(@D),$(DFT)/power/netlist.f,power_tb,$(@D)/sim.log,+test=$* +cases=$(abspath tests/cases) \
	    +window_start_ps=$$start $(call activity,$@,power_tb.bench.dut,$$start)) || { tail -20 $(abspath $(@D))/sim.log; exit 1; }

# $(call level_power,RUN,INSTANCE,MODULE,NETLIST,DATABASE,LIBERTY,SDC,SCOPE,SPEF)
define level_power
$(DFT)/power/$(1)/$(2).json: private THREADS = $(DFT_THREADS)
$(DFT)/power/$(1)/$(2).json: $(DFT)/power/$(1)/activity.saif $(4) $(5) $(9) scripts/saif_pins.py scripts/power.tcl
	$(PYTHON) scripts/saif_pins.py --saif $$< --scope $(8) --netlist $(4) --top $(3) --liberty $(6) \
	    --out $(DFT)/power/$(1)/$(2).saif --enables $(DFT)/power/$(1)/$(2).enables.json
	$$(call layout,scripts/power.tcl,$(DFT)/power/$(1),power_$(2),POWER_LIBS="$(6)" POWER_DB=$(5) POWER_SDC=$(7) \
	    POWER_SPEF=$(9) POWER_ACTIVITY=$(DFT)/power/$(1)/$(2).saif POWER_SCOPE=$(3) POWER_REPORT=$$@)
endef

$(foreach run,$(DFT_POWER_RUNS),$(eval $(call level_power,$(run),top,titanite_bti,$(DFT_TOP_NETLIST),$(DFT)/copies/titanite_bti.odb,$(DFT_ALL_LIBERTY),constraints/titanite_bti.sdc,power_tb/bench/dut,$(DFT)/copies/titanite_bti.spef)))
$(foreach run,$(DFT_POWER_RUNS),$(foreach part,$(DFT_PARTS),$(eval $(call level_power,$(run),$(part),bti_partition,$(DFT_PART_NETLIST),$(DFT)/copies/bti_partition.odb,$(DFT_LIBERTY),constraints/bti_partition.sdc,power_tb/bench/dut/$(part),$(DFT)/copies/bti_partition.spef))))

DFT_POWER_REPORTS := $(foreach run,$(DFT_POWER_RUNS),$(foreach level,top $(DFT_PARTS),$(DFT)/power/$(run)/$(level).json))

$(DFT)/power/report.txt: $(DFT_POWER_REPORTS) scripts/power_check.py
	$(PYTHON) scripts/power_check.py --full $(DFT)/power/workload --partial $(DFT)/power/partial \
	    --idle $(DFT)/power/idle --levels top $(DFT_PARTS) > $@ || { cat $@; exit 1; }
	cat $@

dft-power: $(DFT)/power/report.txt

# BAD INPUTS
# Each check is run once on an input that must fail it, and the target passes only if it does.
$(DFT)/bad/scan/files.f: $(DFT_PART_NETLIST) $(DFT)/scan/bti_partition/chains.txt
	mkdir -p $(@D)
	sed 's/(scan_in\[1\])/(1'"'"'b0)/' $(DFT_PART_NETLIST) > $(@D)/bti_partition.v
	cmp -s $(DFT_PART_NETLIST) $(@D)/bti_partition.v && { echo "scan_in[1] not found"; exit 1; } || true
	cp $(DFT)/scan/bti_partition/scan_setup.svh $(DFT)/scan/bti_partition/scan_dut.svh $(@D)/
	$(call file_list,$@,tb/scan_shift_tb.sv $(@D)/bti_partition.v $(DFT_MODELS))

dft-bad-scan: $(DFT)/bad/scan/files.f $(DFT)/scan/bti_partition/chains.txt
	! ( $(call simulate,$(DFT)/bad/scan,$<,scan_shift_tb,$(DFT)/bad/scan/shift.log) )
	grep -E "^chain|SCAN SHIFT" $(DFT)/bad/scan/shift.log

# A clock gate whose test enable is tied low stays closed in shift mode wherever its functional
# enable is low, so the registers behind it drop out of their chain and the shift must fail.
$(DFT)/bad/gate/files.f: $(DFT_PART_NETLIST) $(DFT)/scan/bti_partition/chains.txt
	mkdir -p $(@D)
	perl -0pe 's/(sg13g2_slgcp_1 \\u_wgt\.u_cg\.u_cell\s+\(\.GATE\([^)]*\),\s*\.SCE\()[^)]*\)/$${1}1'"'"'b0)/' \
	    $(DFT_PART_NETLIST) > $(@D)/bti_partition.v
	cmp -s $(DFT_PART_NETLIST) $(@D)/bti_partition.v && { echo "u_wgt.u_cg test enable not found"; exit 1; } || true
	cp $(DFT)/scan/bti_partition/scan_setup.svh $(DFT)/scan/bti_partition/scan_dut.svh $(@D)/
	$(call file_list,$@,tb/scan_shift_tb.sv $(@D)/bti_partition.v $(DFT_MODELS))

dft-bad-gate: $(DFT)/bad/gate/files.f $(DFT)/scan/bti_partition/chains.txt
	! ( $(call simulate,$(DFT)/bad/gate,$<,scan_shift_tb,$(DFT)/bad/gate/shift.log) )
	grep -E "^chain|SCAN SHIFT" $(DFT)/bad/gate/shift.log

dft-bad-reset: $(DFT)/scan/titanite_bti/chains.txt $(DFT)/scan/titanite_bti/files.f
	mkdir -p $(DFT)/bad/reset
	cp $(DFT)/scan/titanite_bti/scan_setup.svh $(DFT)/scan/titanite_bti/scan_dut.svh $(DFT)/bad/reset/
	! ( $(call simulate,$(DFT)/bad/reset,$(DFT)/scan/titanite_bti/files.f,scan_shift_tb,$(DFT)/bad/reset/shift.log,+test_mode=0) )
	grep -E "reset net|reset events|SCAN SHIFT" $(DFT)/bad/reset/shift.log | tail -4

# The exit from shift without its resets, after the all-ones load, so that every flop keeps its
# scan data. A random load can hide the fault, since a reset synchronizer left at 0 resets its
# domain when test_mode falls. The run must reach the bench's verdict with the emissivity stream
# driven from scan data.
dft-bad-scan-exit: $(DFT)/scan_exit/files.f $(DFT_EXIT_CHAINS)
	$(call scan_exit,$(DFT)/bad/scan_exit,scan_without_reset,ones,$(DFT)/bad/scan_exit/run.log)
	grep -E "^scan:|^CHECK|^BENCH" $(DFT)/bad/scan_exit/run.log
	grep -q "^BENCH FAIL" $(DFT)/bad/scan_exit/run.log
	grep -q "^CHECK FAILED .* emissivity stream: em_valid high with no frame owed" $(DFT)/bad/scan_exit/run.log

$(DFT)/bad/xprop/files.f: design.json rtl/chord_fifo.sv
	mkdir -p $(@D)
	sed "/wr_bin  *<= '0;/d" rtl/chord_fifo.sv > $(@D)/chord_fifo.sv
	$(call file_list,$@,tb/xprop_tb.sv $(filter-out rtl/chord_fifo.sv,$(DFT_RTL)) $(@D)/chord_fifo.sv $(DFT_MODELS))

dft-bad-xprop: $(DFT)/bad/xprop/files.f
	! ( $(call simulate,$(DFT)/bad/xprop,$<,xprop_tb,$(DFT)/bad/xprop/run.log) )
	tail -8 $(DFT)/bad/xprop/run.log

dft-bad-gating: $(DFT_NETLISTS) $(DFT)/copies/bti_partition_typ.lib
	mkdir -p $(DFT)/bad/gating
	perl -0pe 's/ sg13g2_slgcp_1 \\u_root_cg\.u_cell\s+\([^;]*?\.GCLK\(([^)\s]+)\s*\)[^;]*;/ assign $$1 = clk;/' \
	    $(DFT_PART_NETLIST) > $(DFT)/bad/gating/bti_partition.v
	! $(PYTHON) scripts/gated_flops.py --liberty $(DFT_ALL_LIBERTY) --level bti_partition $(DFT)/bad/gating/bti_partition.v 4 clk \
	    --level titanite_bti $(DFT_TOP_NETLIST) 1 - > $(DFT)/bad/gating/report.txt
	head -8 $(DFT)/bad/gating/report.txt

# The idle run's place taken by the full-load run
dft-bad-power: $(DFT_POWER_REPORTS)
	! $(PYTHON) scripts/power_check.py --full $(DFT)/power/workload --partial $(DFT)/power/partial \
	    --idle $(DFT)/power/workload --levels top $(DFT_PARTS) > $(DFT)/power/bad.txt
	grep -E "ERROR|of full load" $(DFT)/power/bad.txt | head -6

dft-bad-inputs: dft-bad-scan dft-bad-gate dft-bad-reset dft-bad-xprop dft-bad-gating dft-bad-power \
    dft-bad-scan-exit

dft-checks: dft-scan dft-bad-gate dft-xprop dft-xprop-netlist dft-gating dft-power dft-bist dft-bad-bist dft-capture dft-bad-capture \
    dft-scan-exit dft-bad-scan-exit

.PHONY: dft-scan dft-xprop dft-xprop-netlist dft-gating dft-power dft-checks dft-bad-inputs dft-bad-gate \
    dft-bist dft-bist-rtl dft-bad-bist dft-bad-bist-rtl dft-capture dft-bad-capture \
    dft-bad-scan dft-bad-reset dft-bad-xprop dft-bad-gating dft-bad-power dft-scan-exit dft-bad-scan-exit

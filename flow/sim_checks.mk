# Four-state reset check and scan shift simulation, included by the project Makefile

FLOW_HOME    ?= /opt/orfs/flow
WORK_HOME    ?= $(CURDIR)/build/orfs
FLOW_VARIANT ?= base
OPENROAD     ?= openroad
SIM_WORK     ?= $(CURDIR)/build/sim-checks

.PHONY: xcheck xcheck-fails scan-shift-port scan-shift-top scan-shift-fails equiv-mutants equiv-mutants-fails

# Four-state reset check
xcheck:
	FLOW_HOME=$(FLOW_HOME) scripts/xcheck.sh rtl $(SIM_WORK)/xcheck

# The check must fail on a copy of the RTL in which lookup_resp_valid has
# lost its reset, and it must name that output.
xcheck-fails:
	rm -rf $(SIM_WORK)/xcheck-fails
	mkdir -p $(SIM_WORK)/xcheck-fails
	cp -r rtl $(SIM_WORK)/xcheck-fails/rtl
	sed -i '/^ *lookup_resp_valid <= 1.b0;$$/d' $(SIM_WORK)/xcheck-fails/rtl/cnm_injection_gate.v
	! cmp -s rtl/cnm_injection_gate.v $(SIM_WORK)/xcheck-fails/rtl/cnm_injection_gate.v
	! FLOW_HOME=$(FLOW_HOME) scripts/xcheck.sh $(SIM_WORK)/xcheck-fails/rtl $(SIM_WORK)/xcheck-fails
	tail -n 1 $(SIM_WORK)/xcheck-fails/xcheck.log | grep -q '^XCHECK FAIL unknown lookup[0-7]_resp_valid'
	@echo "xcheck failed on the RTL without the reset of lookup_resp_valid, as it must"

# Scan shift simulation of the final netlists
SCAN_PORT_NETLIST ?= $(PORT_FINAL)/6_final.v
SCAN_PORT_CHAINS  ?= $(WORK_HOME)/reports/asap7/cnm_port/$(FLOW_VARIANT)/scan_chains.txt
SCAN_PORT_ODB     ?= $(PORT_FINAL)/6_final.odb
SCAN_TOP_NETLIST  ?= $(TOP_FINAL)/6_final.v
SCAN_TOP_CHAINS   ?= $(WORK_HOME)/reports/asap7/cnm/$(FLOW_VARIANT)/scan_chains.txt

scan-shift-port:
	python3 scripts/scan_shift.py port --netlist $(SCAN_PORT_NETLIST) --chains $(SCAN_PORT_CHAINS) \
	  --work $(SIM_WORK)/scan-port --cells $(SIM_WORK)/cells --flow-home $(FLOW_HOME)

scan-shift-top:
	python3 scripts/scan_shift.py top --netlist $(SCAN_TOP_NETLIST) --chains $(SCAN_TOP_CHAINS) \
	  --port-netlist $(SCAN_PORT_NETLIST) --port-chains $(SCAN_PORT_CHAINS) \
	  --work $(SIM_WORK)/scan-top --cells $(SIM_WORK)/cells --flow-home $(FLOW_HOME)

# The check must fail on a copy of the partition with three faults, and name
# each. The flops at positions 100 and 102 of chain 2 trade places: their scan
# inputs are swapped, and so are those of the flops after them. Both keep
# their polarity, so the bits at scan_out stay right and only the flop states
# show the order. The first flops of chains 0 and 1 swap their scan inputs, so
# each chain loads the other's port, and chain 4 is cut at position 300.
scan-shift-fails:
	mkdir -p $(SIM_WORK)/scan-fails
	printf '%s\n' \
	  'read_db $(SCAN_PORT_ODB)' \
	  'set block [ord::get_db_block]' \
	  'set report [open $(SCAN_PORT_CHAINS)]' \
	  'while { [gets $$report line] >= 0 } {' \
	  '  set fields [split $$line " "]' \
	  '  if { [llength $$fields] == 3 } { set flop([lindex $$fields 0],[lindex $$fields 1]) [lindex $$fields 2] }' \
	  '}' \
	  'foreach { first second } { 2,100 2,102 2,101 2,103 0,0 1,0 } {' \
	  '  set first_pin [[$$block findInst $$flop($$first)] findITerm SI]' \
	  '  set second_pin [[$$block findInst $$flop($$second)] findITerm SI]' \
	  '  set first_net [$$first_pin getNet]' \
	  '  set second_net [$$second_pin getNet]' \
	  '  $$first_pin disconnect' \
	  '  $$second_pin disconnect' \
	  '  $$first_pin connect $$second_net' \
	  '  $$second_pin connect $$first_net' \
	  '}' \
	  '[[$$block findInst $$flop(4,300)] findITerm SI] disconnect' \
	  'write_verilog $(SIM_WORK)/scan-fails/cnm_port_faulty.v' \
	  | $(OPENROAD) -no_init -no_splash -exit
	python3 scripts/scan_shift.py port --netlist $(SIM_WORK)/scan-fails/cnm_port_faulty.v \
	  --chains $(SCAN_PORT_CHAINS) --work $(SIM_WORK)/scan-fails --cells $(SIM_WORK)/cells --flow-home $(FLOW_HOME) \
	  > $(SIM_WORK)/scan-fails/scan_shift.out; test $$? -ne 0
	cat $(SIM_WORK)/scan-fails/scan_shift.out
	grep -q '^chain 0: [0-9]* wrong flop states, first at position 0, [1-9]' $(SIM_WORK)/scan-fails/scan_shift.out
	grep -q '^chain 1: [0-9]* wrong flop states, first at position 0, [1-9]' $(SIM_WORK)/scan-fails/scan_shift.out
	grep -q '^chain 2: [0-9]* wrong flop states, first at position 100, 0 wrong' $(SIM_WORK)/scan-fails/scan_shift.out
	grep -q '^chain 4: [0-9]* wrong flop states, first at position 300, [1-9]' $(SIM_WORK)/scan-fails/scan_shift.out
	! grep -q '^chain [35]:' $(SIM_WORK)/scan-fails/scan_shift.out
	@echo "scan_shift found the misordered, the crossed and the cut chain, as it must"

# Proofs that three surviving mutants change no output that the design uses
equiv-mutants:
	python3 scripts/equiv_mutants.py --work $(SIM_WORK)/equiv

# Each proof must fail on a copy of the RTL in which its mutant shows. With a
# VC high threshold of 0 after reset, the extra compares that the mutant
# allows set the VC flags where the RTL leaves them clear.
equiv-mutants-fails:
	rm -rf $(SIM_WORK)/equiv-fails
	mkdir -p $(SIM_WORK)/equiv-fails
	cp -r rtl $(SIM_WORK)/equiv-fails/rtl
	sed -i "/^            info_valid <= 1'b0;$$/d" $(SIM_WORK)/equiv-fails/rtl/cnm_cut_queue.v
	sed -i 's/entry_request <= write_entry_command;/entry_request <= write_entry_command | entry_request;/' $(SIM_WORK)/equiv-fails/rtl/cnm_port_registers.v
	sed -i "s/vc_high <= 16'h0800;/vc_high <= 16'h0000;/" $(SIM_WORK)/equiv-fails/rtl/cnm_port_registers.v
	! python3 scripts/equiv_mutants.py --rtl $(SIM_WORK)/equiv-fails/rtl --work $(SIM_WORK)/equiv-fails > $(SIM_WORK)/equiv-fails/result.txt
	test $$(grep -c 'SymbiYosys says FAIL' $(SIM_WORK)/equiv-fails/result.txt) -eq 3

# Scan flush and four-state reset check on the final netlists

SLICE_NETLIST ?= build/flow/flow_slice/6_final.v
TOP_NETLIST ?= build/flow/condor_ftu/6_final.v
CHECKS_PYTHON ?= python3

.PHONY: scan-flush-slice scan-flush-top xcheck-slice xcheck-top checks-selftest-sim
.PHONY: scan-flush-eco-slice scan-flush-eco-top xcheck-eco-slice xcheck-eco-top checks-selftest-sim-eco

# Shift a pattern through every chain of each level
scan-flush-slice:
	$(CHECKS_PYTHON) checks/scan_flush.py --level slice --slice-netlist $(SLICE_NETLIST) \
	    --build build/checks/scan_flush/slice

scan-flush-top:
	$(CHECKS_PYTHON) checks/scan_flush.py --level top --slice-netlist $(SLICE_NETLIST) --top-netlist $(TOP_NETLIST) \
	    --build build/checks/scan_flush/top

# Release the resets from an unknown start and check the control outputs
xcheck-slice:
	$(CHECKS_PYTHON) checks/reset_xcheck.py --level slice --slice-netlist $(SLICE_NETLIST) \
	    --build build/checks/reset_xcheck/slice

xcheck-top:
	$(CHECKS_PYTHON) checks/reset_xcheck.py --level top --slice-netlist $(SLICE_NETLIST) --top-netlist $(TOP_NETLIST) \
	    --build build/checks/reset_xcheck/top

# The same checks on the ECO'd slice and the top finished with it
ECO_SLICE_NETLIST ?= $(ECO_LAYOUT_OUT)/6_final.v
ECO_TOP_NETLIST ?= $(ECO_TOP_OUT)/6_final.v

scan-flush-eco-slice:
	$(CHECKS_PYTHON) checks/scan_flush.py --level slice --slice-netlist $(ECO_SLICE_NETLIST) \
	    --build build/checks_eco/scan_flush/slice

scan-flush-eco-top:
	$(CHECKS_PYTHON) checks/scan_flush.py --level top --slice-netlist $(ECO_SLICE_NETLIST) --top-netlist $(ECO_TOP_NETLIST) \
	    --build build/checks_eco/scan_flush/top

xcheck-eco-slice:
	$(CHECKS_PYTHON) checks/reset_xcheck.py --level slice --slice-netlist $(ECO_SLICE_NETLIST) \
	    --build build/checks_eco/reset_xcheck/slice

xcheck-eco-top:
	$(CHECKS_PYTHON) checks/reset_xcheck.py --level top --slice-netlist $(ECO_SLICE_NETLIST) --top-netlist $(ECO_TOP_NETLIST) \
	    --build build/checks_eco/reset_xcheck/top

# Feed both checks broken copies of the slice netlist; each copy must fail
checks-selftest-sim:
	$(CHECKS_PYTHON) checks/scan_flush.py --selftest --slice-netlist $(SLICE_NETLIST) \
	    --build build/checks/scan_flush/selftest
	$(CHECKS_PYTHON) checks/reset_xcheck.py --selftest --slice-netlist $(SLICE_NETLIST) \
	    --build build/checks/reset_xcheck/selftest

# The scan flush self-test on the ECO'd slice, which also takes the ECO's register off its chain
checks-selftest-sim-eco:
	$(CHECKS_PYTHON) checks/scan_flush.py --selftest --slice-netlist $(ECO_SLICE_NETLIST) \
	    --build build/checks_eco/scan_flush/selftest

`verilator_config
// ============================================================================
// lint.vlt : the warnings that the lint of scripts/check_rtl.py lets
// through, each with its reason. Every other warning of verilator -Wall
// fails the lint.
// ============================================================================

// The package gives every width of the specification's data formats; each
// module uses some of them
lint_off -rule UNUSEDPARAM -file "*rtl/rpo_pkg.sv"

// The lane's scan ports are wired when its scan flops are swapped in and
// stitched after synthesis, so the RTL reads neither
lint_off -rule UNUSEDSIGNAL -file "*rtl/rpo_lane.sv" -match "*'test_mode'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rpo_lane.sv" -match "*'scan_in'*"

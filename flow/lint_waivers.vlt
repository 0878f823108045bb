// ============================================================================
// lint_waivers.vlt
// Lint waivers of the RTL, each with its reason
// ============================================================================
`verilator_config

// Outputs left open on purpose (trace fields of units not built yet, the
// PLL's internal feedback, ready levels nobody reads) are named empty.
lint_off -rule PINCONNECTEMPTY

// The ECP5 primitive and PLL models are simulation code, not RTL; they are
// read only so that the top level elaborates.
lint_off -file "tb/models/*"

// Each port's tx_reset flop is set asynchronously at power-on and otherwise
// follows the top-level transmit reset on clk_tx. The transmit FIFO and the
// crossings take it as an asynchronous clear of their transmit side, and the
// transmit MAC samples it on clk_tx to end a frame in progress first; both
// uses are intended.
lint_off -rule SYNCASYNCNET -file "rtl/port/hvc_port.sv"

// The ECP5 primitives are taken as black boxes from the installed yosys
// library, which is not project code.
lint_off -file "*/ecp5/cells_bb.v"

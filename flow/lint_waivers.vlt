// ============================================================================
// lint_waivers.vlt
// Lint waivers of the RTL, each with its reason
// ============================================================================
`verilator_config

// Outputs left open on purpose: the coprocessor's slot outputs, which only
// the testbenches read, the PLL's internal feedback and lock, and two ready
// levels nobody reads. Each is waived by its pin, so an input left empty
// still warns.
lint_off -rule PINCONNECTEMPTY -file "*rtl/subsystem/hvc_subsystem.sv" -match "*empty reference: 'slot_grant'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/subsystem/hvc_subsystem.sv" -match "*empty reference: 'slot_thread'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/subsystem/hvc_subsystem.sv" -match "*empty reference: 'slot_empty'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/hvc_pll.sv" -match "*empty reference: 'CLKINTFB'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/hvc_pll.sv" -match "*empty reference: 'INTLOCK'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/hvc_pll.sv" -match "*empty reference: 'REFCLK'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/hvc_top.sv" -match "*empty reference: 'ready'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/hvc_top.sv" -match "*empty reference: 'bus_ready'"

// The ECP5 primitive and PLL models are simulation code, not RTL; they are
// read only so that the top level elaborates.
lint_off -file "tb/models/*"

// The ready flop of hvc_reset_control samples its domain's reset, which the
// memory and USB domains also use as an asynchronous clear. This is intended.
// The tool names one synchronous use per net, so each waiver matches the net
// together with the ready flop, and a net named with another synchronous use
// still warns. Note that usb_reset is also a synchronous reset in the host
// bridge, which the tool does not name.
lint_off -rule SYNCASYNCNET -file "*rtl/top/hvc_top.sv" -match "Signal flopped as both synchronous and async: 'hvc_top.mem_reset'*rtl/top/hvc_reset_control.sv:*: ... Location of sync usage*ready <= ~reset;*"
lint_off -rule SYNCASYNCNET -file "*rtl/top/hvc_top.sv" -match "Signal flopped as both synchronous and async: 'hvc_top.usb_reset'*rtl/top/hvc_reset_control.sv:*: ... Location of sync usage*ready <= ~reset;*"

// The ECP5 primitives are taken as black boxes from the installed yosys
// library, which is not project code.
lint_off -file "*/ecp5/cells_bb.v"

// Macro pins of the netlist

// The twelve SRAM instances keep their RTL names in every netlist of the
// flow, in the order of the MBIST fail map (lb0 is bit 0, vb1 bit 11).
`define PORLOCK_MACRO_PIN(pin) \
  { dut.\vb1.g_256x32.u_macro .pin, \
    dut.\vb0.g_256x32.u_macro .pin, \
    dut.\cb1.g_512x64.u_macro .pin, \
    dut.\cb0.g_512x64.u_macro .pin, \
    dut.\drb3.g_256x48.u_macro .pin, \
    dut.\drb2.g_256x48.u_macro .pin, \
    dut.\drb1.g_256x48.u_macro .pin, \
    dut.\drb0.g_256x48.u_macro .pin, \
    dut.\lb3.g_512x32.u_macro .pin, \
    dut.\lb2.g_512x32.u_macro .pin, \
    dut.\lb1.g_512x32.u_macro .pin, \
    dut.\lb0.g_512x32.u_macro .pin }

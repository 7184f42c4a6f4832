# ==============================================================================
# eco_turn_final.tcl: CONTROL bit 2 on the final top's spare cells
# ==============================================================================

# CONTROL bit 2 beside bit 1, whose update cell gives the write enable, its
# complement and the core reset. Write data bit 2 lies far from them, so its
# inverter is the larger one.
eco_cell ad2   invx2 {A {pin {u_reg_core.access_data[2]$_DFFE_PP_} QN}}
eco_cell hold  mux2  {A1 {pin _22240_ B2} A2 {cell ad2} B1 {pin _22240_ A2} B2 {cell bit}}
eco_cell next  nand2 {A {pin _22240_ A1} B {cell hold}}
eco_cell bit   dff   {D {cell next} CLK {clock}}

# Read back when a core access captures CONTROL. The address decode comes in
# two halves from bit 1's read term, and the access flop's output is used
# rather than the capture select, which a pool reply also raises.
eco_cell read  nor2  {A {pin _21911_ B1} B {pin _21911_ B2}}
eco_cell rsel  oa21  {A1 {cell read} A2 {cell read} B {cell bit}}
eco_cell rdata ao21  {A1 {pin _24039_ Y} A2 {cell rsel} B {pin {u_reg_core.read_data[2]$_DFFE_PP_} D}} \
  {{u_reg_core.read_data[2]$_DFFE_PP_} D}

# The bit reaches dispatch through a buffer beside the flop, since the flop
# alone drives the long wire there too slowly
eco_cell far   bufx4 {A {cell bit}}

# No turn starts while the bit is set: the term that keeps turn_valid low
# when no turn runs also takes the bit
eco_cell turn  ao21  {A1 {pin {u_dispatch.turn_valid$_SDFF_PP0_} QN} A2 {cell far} B {pin _32189_ B}} {_32189_ B}

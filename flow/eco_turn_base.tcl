# ==============================================================================
# eco_turn_base.tcl: CONTROL bit 2 on the base top's spare cells
# ==============================================================================

# CONTROL bit 2 beside bit 1, whose update cell gives the write enable, its
# complement and the core reset
eco_cell ad2   invx1 {A {pin {u_reg_core.access_data[2]$_DFFE_PP_} QN}}
eco_cell hold  mux2  {A1 {pin _16154_ B2} A2 {cell ad2} B1 {pin _16154_ A2} B2 {cell bit}}
eco_cell next  nand2 {A {pin _16154_ A1} B {cell hold}}
eco_cell bit   dff   {D {cell next} CLK {clock}}

# Read back when an access captures CONTROL
eco_cell read  nor2  {A {pin _15867_ B2} B {pin _15839_ Y}}
eco_cell rdata ao21  {A1 {cell read} A2 {cell bit} B {pin {u_reg_core.read_data[2]$_DFFE_PP_} D}} \
  {{u_reg_core.read_data[2]$_DFFE_PP_} D}

# The bit reaches dispatch through a buffer beside the flop, since the flop
# alone drives the long wire there too slowly
eco_cell far   bufx4 {A {cell bit}}

# No turn starts while the bit is set: the term that keeps turn_valid low
# when no turn runs also takes the bit
eco_cell turn  ao21  {A1 {pin {u_dispatch.turn_valid$_SDFF_PP0_} QN} A2 {cell far} B {pin _22650_ B}} {_22650_ B}

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN unphased_gate_enable ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
  - u_axi_clock_ctrl.gate_enable SDFHx1_ASAP7_75t_R ;
  - u_axi_clock_ctrl.enable_inverter INVx1_ASAP7_75t_R ;
  - u_axi_clock_gate.u_icg ICGx1_ASAP7_75t_R ;
END COMPONENTS
PINS 6 ;
  - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
  - div_phase + NET div_phase + DIRECTION INPUT + USE SIGNAL ;
  - sync_in + NET sync_in + DIRECTION INPUT + USE SIGNAL ;
  - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
  - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
  - axi_clk + NET axi_clk + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 8 ;
  - core_clk ( PIN core_clk ) ( u_axi_clock_ctrl.gate_enable CLK ) ( u_axi_clock_gate.u_icg CLK ) ;
  - div_phase ( PIN div_phase ) ;
  - sync_in ( PIN sync_in ) ( u_axi_clock_ctrl.gate_enable D ) ;
  - scan_en ( PIN scan_en ) ( u_axi_clock_ctrl.gate_enable SE ) ( u_axi_clock_gate.u_icg SE ) ;
  - scan_in ( PIN scan_in ) ( u_axi_clock_ctrl.gate_enable SI ) ;
  - gate_enable_n ( u_axi_clock_ctrl.gate_enable QN ) ( u_axi_clock_ctrl.enable_inverter A ) ;
  - gate_enable ( u_axi_clock_ctrl.enable_inverter Y ) ( u_axi_clock_gate.u_icg ENA ) ;
  - axi_clk ( PIN axi_clk ) ( u_axi_clock_gate.u_icg GCLK ) ;
END NETS
END DESIGN

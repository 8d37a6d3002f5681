VERSION 5.8 ;
DESIGN tiny_gated ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 13 ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 2000 1000 ) N ;
    - u_bank.g_bank\[0\].u_sram_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 9000 9000 ) N ;
    - u_bank.g_bank\[0\].clkbuf_gated BUFx2_ASAP7_75t_R + PLACED ( 9000 10000 ) N ;
    - u_bank.g_bank\[0\].u_macro fakeram_256x64 + FIXED ( 10000 10000 ) N ;
    - u_count.value\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3000 1000 ) N ;
    - u_count.value\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4000 1000 ) N ;
    - u_hold.data$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 5000 1000 ) N ;
    - _000001_ INVx1_ASAP7_75t_R + PLACED ( 3000 2000 ) N ;
    - _000002_ XOR2xp5_ASAP7_75t_R + PLACED ( 4000 2000 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 5000 2000 ) N ;
    - output2 HB1xp67_ASAP7_75t_R + PLACED ( 6000 2000 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 7000 2000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - load + NET load + DIRECTION INPUT + USE SIGNAL ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 13 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clk_leaf ( clkbuf_0_clk Y ) ( u_gate.u_icg CLK ) ( u_count.value\[0\]$_DFF_P_ CLK )
      ( u_count.value\[1\]$_DFF_P_ CLK ) ( u_bank.g_bank\[0\].u_sram_gate.u_icg CLK ) + USE CLOCK ;
    - sram_gated_clk ( u_bank.g_bank\[0\].u_sram_gate.u_icg GCLK ) ( u_bank.g_bank\[0\].clkbuf_gated A ) + USE CLOCK ;
    - sram_clk ( u_bank.g_bank\[0\].clkbuf_gated Y ) ( u_bank.g_bank\[0\].u_macro clk ) + USE CLOCK ;
    - gated_clk ( u_gate.u_icg GCLK ) ( u_hold.data$_DFFE_PP_ CLK ) + USE CLOCK ;
    - load ( PIN load ) ( u_gate.u_icg ENA ) ( u_bank.g_bank\[0\].u_sram_gate.u_icg ENA ) ( u_bank.g_bank\[0\].u_macro ce_in ) + USE SIGNAL ;
    - value0_n ( u_count.value\[0\]$_DFF_P_ QN ) ( _000001_ A ) ( _000002_ A ) + USE SIGNAL ;
    - value0_d ( _000001_ Y ) ( u_count.value\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - value1_n ( u_count.value\[1\]$_DFF_P_ QN ) ( _000002_ B ) + USE SIGNAL ;
    - value1_d ( _000002_ Y ) ( u_count.value\[1\]$_DFF_P_ D ) ( output2 A ) + USE SIGNAL ;
    - d ( PIN d ) ( hold1 A ) + USE SIGNAL ;
    - hold_d ( hold1 Y ) ( u_hold.data$_DFFE_PP_ D ) + USE SIGNAL ;
    - q ( output2 Y ) ( PIN q ) + USE SIGNAL ;
END NETS
END DESIGN

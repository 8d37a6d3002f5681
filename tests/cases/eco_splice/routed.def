VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN regs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NETS 3 ;
- write_n ( u_write Y )
  + ROUTED M2 ( 24000 25000 ) ( 21000 * )
  NEW M3 ( 21000 25000 ) ( * 20000 )
  + USE SIGNAL ;
- drop_n ( u_drop_inv Y )
  + ROUTED M2 ( 21000 18000 ) ( * 19000 )
  + USE SIGNAL ;
- rdata5_old ( u_rdata_tie L ) ( rdata_q\[5\]$_DFF_P_ D )
  + ROUTED M1 ( 18000 23000 ) ( * 22000 )
  + USE SIGNAL ;
END NETS
END DESIGN

VERSION 5.8 ;
DESIGN t ;
NETS 3 ;
- spare_c1r0_0_lo ( spare_c1r0_0_tielo L ) ( spare_c1r0_0_ao22_0 B1 )
  + ROUTED M2 ( 100 200 ) ( 900 * ) VIA12
  NEW M3 ( 900 200 ) ( * 700 ) VIA34 ;
- spare_c1r0_0_hi ( spare_c1r0_0_tiehi H ) ( spare_c1r0_0_nand2_0 A )
  + ROUTED M2 ( 100 300 ) ( 400 * ) VIA12 ;
- data_net ( a Y ) ( b A )
  + ROUTED M5 ( 0 0 ) ( 10 * ) ;
END NETS
END DESIGN

VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
SPECIALNETS 1 ;
- VDD ( u1 VDD ) ( u2 VDD ) ( fill1 VDD ) + USE POWER
  + ROUTED M2 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 10000 270 ) ;
END SPECIALNETS
NETS 4 ;
- VDD ( u7 VDD ) ( u8 VDD ) + USE POWER
  + ROUTED M2 ( 1000 5000 ) ( 3000 * ) ;
- held ( u1 Y ) ( u2 A ) + USE SIGNAL
  + ROUTED M2 ( 1000 1080 ) ( 3000 * ) ;
- touched ( u3 Y ) ( u4 A ) + USE SIGNAL
  + ROUTED M3 ( 5000 1000 ) ( * 4500 ) via23 ( * 4500 ) ;
- other\[1\] ( u5 Y ) ( u6 A ) + USE SIGNAL
  + ROUTED M4 ( 6000 2000 ) ( 8000 * )
  NEW M4 ( 8000 2000 ) ( * 2500 ) ;
END NETS
END DESIGN

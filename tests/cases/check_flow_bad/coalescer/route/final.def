VERSION 5.8 ;
DESIGN coalescer ;
NETS 2 ;
- net_a ( u1 Y ) ( u2 A )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- net_b ( u2 Y ) ( u3 A ) ;
END NETS
END DESIGN

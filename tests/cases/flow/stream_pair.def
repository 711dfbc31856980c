VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stream_pair ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 19200 11340 ) ;
COMPONENTS 2 ;
    - driver sg13g2_buf_1 + PLACED ( 3840 3780 ) N ;
    - load sg13g2_buf_1 + PLACED ( 11520 3780 ) N ;
END COMPONENTS
NETS 1 ;
    - link ( driver X ) ( load A ) + USE SIGNAL
      + ROUTED Metal2 ( 6720 5880 ) ( 12000 * )
      NEW Metal1 ( 6720 5880 ) Via1_XY
      NEW Metal1 ( 12000 5880 ) Via1_XY ;
END NETS
END DESIGN

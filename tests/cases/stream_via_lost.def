# A via that no LEF defines: KLayout drops it with a warning only, and flow/stream.py must fail.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stream_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10880 ) ;
COMPONENTS 2 ;
    - u_first sky130_fd_sc_hd__inv_1 + PLACED ( 4600 2720 ) N ;
    - u_second sky130_fd_sc_hd__inv_1 + PLACED ( 13800 2720 ) N ;
END COMPONENTS
NETS 2 ;
    - link_kept ( u_first Y ) ( u_second A )
      + ROUTED met1 ( 5980 4080 ) ( 14000 4080 ) M1M2_PR
      NEW met2 ( 14000 4080 ) ( 14000 6800 ) M1M2_PR
      NEW met1 ( 14000 6800 ) ( 14260 6800 ) ;
    - link_lost ( u_second Y )
      + ROUTED met1 ( 15180 4080 ) ( 17000 4080 ) M1M2_LOST
      NEW met2 ( 17000 4080 ) ( 17000 8160 ) ;
END NETS
END DESIGN

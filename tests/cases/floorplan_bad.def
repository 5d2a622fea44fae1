VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tomatillo_bm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 102160 30160 ) ;
COMPONENTS 3 ;
    - u_allocator.u_block_state.u_macro fakeram7_128x64 + FIXED ( 60000 8000 ) S ;
    - u_core_regs.u_queue_sram.u_macro fakeram_256x64 + FIXED ( 2000 1080 ) N ;
    - u_ingress.valid$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 40000 5000 ) N ;
END COMPONENTS
PINS 3 ;
    - in_tdata[0] + NET in_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 102118 5012 ) W ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5012 30118 ) N ;
    - mem_wdata[0] + NET mem_wdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 90012 42 ) N ;
END PINS
NETS 2 ;
    - core_clk ( PIN core_clk ) ( u_ingress.valid$_DFF_P_ CLK ) + USE SIGNAL ;
    - scan_in[0] ( u_ingress.valid$_DFF_P_ SI ) + USE SIGNAL ;
END NETS
END DESIGN

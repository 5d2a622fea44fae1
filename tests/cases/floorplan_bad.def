# Hand-written bad layout for the floorplan check to refuse: an SRAM turned R180, ports on the wrong edges, the clock pin on M7, no M7 blockage, fewer than eight scan chains with one taking data from another clock domain, and rows inside an SRAM halo
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tomatillo_bm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 102160 30160 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_allocator.u_block_state.u_macro fakeram7_128x64 + FIXED ( 60000 8000 ) S ;
    - u_core_regs.u_queue_sram.u_macro fakeram_256x64 + FIXED ( 2000 1080 ) N ;
    - u_ahb_slave.waiting$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 30000 5000 ) N ;
    - u_core_regs.u_req_sync.stage1$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 40000 5000 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 45000 5000 ) N ;
END COMPONENTS
PINS 5 ;
    - in_tdata[0] + NET in_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 102118 5012 ) W ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5012 30118 ) N ;
    - fabric_clk + NET fabric_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 7012 30118 ) N ;
    - mem_wdata[0] + NET mem_wdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 90012 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 80012 30118 ) N ;
END PINS
NETS 6 ;
    - core_clk ( PIN core_clk ) ( u_core_regs.u_req_sync.stage1$_SDFF_PP0_ CLK ) + USE SIGNAL ;
    - fabric_clk ( PIN fabric_clk ) ( u_ahb_slave.waiting$_SDFF_PP0_ CLK ) + USE SIGNAL ;
    - xfer_req ( u_ahb_slave.waiting$_SDFF_PP0_ QN ) ( u_core_regs.u_req_sync.stage1$_SDFF_PP0_ D ) + USE SIGNAL ;
    - scan_in[0] ( u_core_regs.u_req_sync.stage1$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - stage1 ( u_core_regs.u_req_sync.stage1$_SDFF_PP0_ QN ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_buffer_0 Y ) + USE SIGNAL ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN detmold_tpu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1020280 1018480 ) ;
ROW ROW_0 unithd 10120 10880 N DO 2174 BY 367 STEP 460 2720 ;
COMPONENTS 5 ;
    - u_code.g_bank\[0\].u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 100000 100000 ) N ;
    - scan_out_gate_0 sky130_fd_sc_hd__and2_1 + PLACED ( 10120 10880 ) N ;
    - scan_en_root sky130_fd_sc_hd__buf_16 + PLACED ( 20240 10880 ) N ;
    - TAP_TAPCELL_ROW_0_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 23920 10880 ) N ;
    - FILLER_0_0 sky130_fd_sc_hd__fill_2 + SOURCE DIST + PLACED ( 30360 10880 ) N ;
END COMPONENTS
END DESIGN

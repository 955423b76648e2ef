# Failure case of scripts/check_floorplan.py: floorplan, pin and scan rules broken
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mrc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 160000 ) ;
ROW ROW_0 asap7sc7p5t 2052 2160 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2052 2430 FS DO 1400 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2052 2700 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2052 2970 FS DO 1400 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2052 3240 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2052 3510 FS DO 1400 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2052 3780 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2052 4050 FS DO 1400 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
  - g_ring\[0\].u_ring.u_ram.u_macro fakeregfile_128x64 + FIXED ( 68000 80000 ) N ;
  - g_ring\[1\].u_ring.u_ram.u_macro fakeregfile_128x64 + FIXED ( 68000 40000 ) N ;
  - g_ring\[2\].u_ring.u_ram.u_macro fakeregfile_128x64 + FIXED ( 59000 80000 ) N ;
  - g_ring\[3\].u_ring.u_ram.u_macro fakeregfile_128x64 + FIXED ( 59000 40000 ) E ;
  - g_ring\[4\].u_ring.u_ram.u_macro fakeregfile_128x64 + FIXED ( 50000 80000 ) N ;
  - g_ring\[5\].u_ring.u_ram.u_macro fakeregfile_128x64 + FIXED ( 50001 40000 ) N ;
  - g_ring\[6\].u_ring.u_ram.u_macro fakeregfile_128x64 + FIXED ( 41000 80000 ) N ;
  - g_ring\[7\].u_ring.u_ram.u_macro fakeregfile_128x64 + FIXED ( 41000 40000 ) N ;
  - g_sub\[0\].u_tracker.u_trim_table.u_macro fakeram7_128x64 + FIXED ( 40000 10000 ) N ;
  - g_sub\[1\].u_tracker.u_trim_table.u_macro fakeram7_128x64 + FIXED ( 40500 35000 ) N ;
  - g_sub\[2\].u_tracker.u_trim_table.u_macro fakeram7_128x64 + FIXED ( 41000 60000 ) N ;
  - g_sub\[3\].u_tracker.u_trim_table.u_macro fakeram7_128x64 + FIXED ( 41500 85000 ) N ;
  - g_sub\[0\].u_capture.capture_valid DFFHQNx1_ASAP7_75t_L + PLACED ( 67500 80000 ) N ;
  - g_sub\[0\].u_tracker.u_write_sync.first\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 6000 2160 ) N ;
END COMPONENTS
PINS 5 ;
  - hdr_valid + NET hdr_valid + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 100000 ) N ;
  - rel0_valid + NET rel0_valid + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 40000 160000 ) N ;
  - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 50000 ) N ;
  - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 80000 20000 ) N ;
  - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M9 ( -12 -12 ) ( 12 12 ) + PLACED ( 80000 22000 ) N ;
END PINS
NETS 5 ;
  - scan_in[0] ( PIN scan_in[0] ) ( g_sub\[0\].u_tracker.u_write_sync.first\[0\] SI ) ;
  - scan_out[0] ( PIN scan_out[0] ) ( g_sub\[0\].u_tracker.u_write_sync.first\[0\] QN ) ;
  - core_clk ( PIN core_clk ) ( g_sub\[0\].u_tracker.u_write_sync.first\[0\] CLK ) ( g_sub\[0\].u_capture.capture_valid CLK ) ;
  - hdr_valid ( PIN hdr_valid ) ;
  - rel0_valid ( PIN rel0_valid ) ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN velella_rp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 266652 179280 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 4858 BY 1 STEP 54 0 ;
ROW ROW_647 asap7sc7p5t 2160 176850 N DO 4858 BY 1 STEP 54 0 ;
TRACKS X 12 DO 5555 STEP 48 LAYER M5 ;
TRACKS Y 16 DO 2801 STEP 64 LAYER M8 ;
COMPONENTS 19 ;
    - u_lane0.u_ctx_store.gen_bank\[0\].u_low.u_macro fakeram_256x64 + FIXED ( 2160 45360 ) FS ;
    - u_lane1.u_tag_store.gen_macro\[0\].u_ram.u_macro fakeram7_256x34 + FIXED ( 211032 133920 ) N ;
    - u_lane0.u_miss_queue.entry\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 20000 20250 ) N ;
    - u_lane0.u_miss_queue.entry\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 21000 20250 ) N ;
    - u_lane0.u_miss_queue.entry\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 22000 20250 ) N ;
    - u_lane0.u_miss_queue.entry\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 23000 20250 ) N ;
    - u_lane0.u_miss_queue.entry\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 24000 20250 ) N ;
    - u_lane0.u_miss_queue.entry\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 25000 20250 ) N ;
    - u_lane0.u_miss_queue.entry\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 26000 20250 ) N ;
    - u_lane0.u_miss_queue.entry\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 27000 20250 ) N ;
    - u_lane0.u_miss_queue.entry\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 28000 20250 ) N ;
    - u_lane0.u_miss_queue.entry\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 29000 20250 ) N ;
    - u_lane0.u_miss_queue.entry\[10\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 30000 20250 ) N ;
    - u_lane0.u_miss_queue.entry\[11\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 31000 20250 ) N ;
    - u_lane0.u_miss_queue.entry\[12\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 32000 20250 ) N ;
    - u_lane0.u_miss_queue.entry\[13\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 33000 20250 ) N ;
    - u_lane0.u_miss_queue.entry\[14\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 34000 20250 ) N ;
    - u_timebase.phase\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 35000 20250 ) N ;
    - u_timebase.toggle$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 240000 20250 ) N ;
END COMPONENTS
PINS 2 ;
    - cnp0_valid + NET cnp0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 266610 60000 ) N ;
    - sch0_req_valid + NET sch0_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 60000 179238 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN

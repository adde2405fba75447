VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN velella_rp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 246132 164700 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 4438 BY 1 STEP 54 0 ;
ROW ROW_593 asap7sc7p5t 2160 162270 N DO 4438 BY 1 STEP 54 0 ;
TRACKS X 12 DO 5127 STEP 48 LAYER M5 ;
COMPONENTS 17 ;
    - u_lane0.u_ctx_store.gen_bank\[0\].u_high.u_macro fakeram_256x64 + FIXED ( 2160 43200 ) FS ;
    - u_lane0.u_miss_queue.entry\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 40000 20250 ) N ;
    - u_lane0.u_miss_queue.entry\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 41080 20250 ) N ;
    - u_lane0.u_miss_queue.entry\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 42160 20250 ) N ;
    - u_lane0.u_miss_queue.entry\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 43240 20250 ) N ;
    - u_lane0.u_miss_queue.entry\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 44320 20250 ) N ;
    - u_lane0.u_miss_queue.entry\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 45400 20250 ) N ;
    - u_lane0.u_miss_queue.entry\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 46480 20250 ) N ;
    - u_lane0.u_miss_queue.entry\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 47560 20250 ) N ;
    - u_lane0.u_miss_queue.entry\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 48640 20250 ) N ;
    - u_lane0.u_miss_queue.entry\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 49720 20250 ) N ;
    - u_lane0.u_miss_queue.entry\[10\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 50800 20250 ) N ;
    - u_lane0.u_miss_queue.entry\[11\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 51880 20250 ) N ;
    - u_lane0.u_miss_queue.entry\[12\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 52960 20250 ) N ;
    - u_lane0.u_miss_queue.entry\[13\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 54040 20250 ) N ;
    - u_lane0.u_miss_queue.entry\[14\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 55120 20250 ) N ;
    - u_timebase.toggle$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 56200 20250 ) N ;
END COMPONENTS
PINS 4 ;
    - cmu0_req_valid + NET cmu0_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 16620 42 ) N ;
    - cmu0_req_ready + NET cmu0_req_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 16812 42 ) N ;
    - cnp0_valid + NET cnp0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 156012 ) N ;
    - sch0_req_valid + NET sch0_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 43500 164658 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN

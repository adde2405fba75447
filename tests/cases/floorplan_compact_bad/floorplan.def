VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN velella_rp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 243972 99360 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 4438 BY 1 STEP 54 0 ;
ROW ROW_351 asap7sc7p5t 2160 96930 N DO 4438 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
    - u_lane0.u_ctx_store.gen_bank\[0\].u_low.u_macro fakeram_256x64 ;
    - u_lane0.u_ctx_store.gen_bank\[0\].u_high.u_macro fakeram_256x64 ;
    - u_lane0.u_ctx_store.gen_bank\[1\].u_low.u_macro fakeram_256x64 ;
    - u_lane0.u_ctx_store.gen_bank\[1\].u_high.u_macro fakeram_256x64 ;
    - u_lane0.u_ctx_store.gen_bank\[2\].u_low.u_macro fakeram_256x64 ;
    - u_lane0.u_ctx_store.gen_bank\[2\].u_high.u_macro fakeram_256x64 ;
    - u_lane0.u_ctx_store.gen_bank\[3\].u_low.u_macro fakeram_256x64 ;
    - u_lane0.u_ctx_store.gen_bank\[3\].u_high.u_macro fakeram_256x64 ;
    - u_lane0.u_tag_store.gen_macro\[0\].u_ram.u_macro fakeram7_256x34 ;
    - u_lane0.u_tag_store.gen_macro\[1\].u_ram.u_macro fakeram7_256x34 ;
    - u_lane1.u_ctx_store.gen_bank\[0\].u_low.u_macro fakeram_256x64 ;
    - u_lane1.u_ctx_store.gen_bank\[0\].u_high.u_macro fakeram_256x64 ;
    - u_lane1.u_ctx_store.gen_bank\[1\].u_low.u_macro fakeram_256x64 ;
    - u_lane1.u_ctx_store.gen_bank\[1\].u_high.u_macro fakeram_256x64 ;
    - u_lane1.u_ctx_store.gen_bank\[2\].u_low.u_macro fakeram_256x64 ;
    - u_lane1.u_ctx_store.gen_bank\[2\].u_high.u_macro fakeram_256x64 ;
    - u_lane1.u_ctx_store.gen_bank\[3\].u_low.u_macro fakeram_256x64 ;
    - u_lane1.u_ctx_store.gen_bank\[3\].u_high.u_macro fakeram_256x64 ;
    - u_lane1.u_tag_store.gen_macro\[0\].u_ram.u_macro fakeram7_256x34 ;
    - u_lane1.u_tag_store.gen_macro\[1\].u_ram.u_macro fakeram7_256x34 ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rapla_frm_j ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2704000 2704000 ) ;
ROW ROW_0 CoreSite 382080 381780 N DO 4041 BY 1 STEP 480 0 ;
ROW ROW_512 CoreSite 382080 2317140 FS DO 4041 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
- u_es_ram0.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 599520 721980 ) FS ;
- u_es_ram1.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1402560 721980 ) FS ;
- u_pb_ram0.u_sram RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 452160 1621980 ) N ;
- u_pb_ram1.u_sram RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 1250400 941220 ) FS ;
- u_df_ram.u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 452160 1380000 ) N ;
END COMPONENTS
BLOCKAGES 5 ;
- PLACEMENT + COMPONENT u_es_ram0.u_sram
    RECT ( 589520 711980 ) ( 1312350 898950 ) ;
- PLACEMENT + COMPONENT u_es_ram1.u_sram
    RECT ( 1392560 711980 ) ( 2115390 898950 ) ;
- PLACEMENT + COMPONENT u_pb_ram0.u_sram
    RECT ( 442160 1581980 ) ( 1246640 2258680 ) ;
- PLACEMENT + COMPONENT u_pb_ram1.u_sram
    RECT ( 1240400 931220 ) ( 2044880 1607920 ) ;
- PLACEMENT + COMPONENT u_df_ram.u_sram
    RECT ( 442160 1340000 ) ( 1147650 1609770 ) ;
END BLOCKAGES
END DESIGN

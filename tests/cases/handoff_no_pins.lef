VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rapla_frm
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN rapla_frm 0 0 ;
  SIZE 2560.000 BY 2560.000 ;
  PIN line_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2168.000 70.000 2238.000 140.000 ;
    END
  END line_clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT 1125.000 70.000 1195.000 140.000 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
      RECT 0.000 0.000 2560.000 2560.000 ;
  END
END rapla_frm

END LIBRARY

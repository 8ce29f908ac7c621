# ---------------------------------------------------------------------------
# skew_block.lef  Small block with a clock pin and one port pin
# ---------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO fpin_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.8 BY 10.8 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 5.388 10.7 5.412 10.8 ;
    END
  END clk_core
  PIN ll_ev_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 1.188 0 1.212 0.1 ;
    END
  END ll_ev_valid
  OBS
    LAYER M1 ;
      RECT 0 0 10.8 10.8 ;
  END
END fpin_part
END LIBRARY

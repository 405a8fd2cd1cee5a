# ---------------------------------------------------------------------
# ftc_group.lef
# Small partition abstract for the floorplan check
# ---------------------------------------------------------------------

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ftc_group
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 400 BY 400 ;
  SYMMETRY X Y ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 399.28 199.9 400 200.1 ;
    END
  END core_clk
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 100 0.72 100.2 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 150 0.72 150.2 ;
    END
  END scan_out[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 110 0.72 110.2 ;
    END
  END scan_in[1]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 160 0.72 160.2 ;
    END
  END scan_out[1]
  OBS
    LAYER Metal1 ;
      RECT 0 0 400 400 ;
  END
END ftc_group

END LIBRARY

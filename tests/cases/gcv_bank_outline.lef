# -----------------------------------------------------------------------------
# gcv_bank_outline.lef  Partition outline for the floorplan check case
# -----------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO gcv_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 150.000 BY 138.000 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 74.988 137.700 75.012 138.000 ;
    END
  END clk
END gcv_bank

END LIBRARY

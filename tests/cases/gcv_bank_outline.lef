# -----------------------------------------------------------------------------
# gcv_bank_outline.lef  Partition outline for the floorplan check case
# -----------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO gcv_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 140.000 BY 132.000 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 69.988 131.700 70.012 132.000 ;
    END
  END clk
END gcv_bank

END LIBRARY

# ---------------------------------------------------------------------------
# channels_part.lef  Outline of the partition
# ---------------------------------------------------------------------------
VERSION 5.8 ;
MACRO fpin_part
  CLASS BLOCK ;
  SIZE 108.054 BY 95.04 ;
END fpin_part
END LIBRARY

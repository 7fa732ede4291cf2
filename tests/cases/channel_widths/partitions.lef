# Outlines of the two partitions, as their abstracts give them
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO wheel_shard
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 179.982 BY 105.84 ;
END wheel_shard

MACRO expiry_sequencer
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 46.008 BY 271.89 ;
END expiry_sequencer

END LIBRARY

# The top's partitions with the east shards moved 4 um east, which widens
# the channel between west and east shards to 13.99 um, over the 12 um that
# scripts/channel_widths.py allows.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ferret_tmr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 425952 271890 ) ;
COMPONENTS 7 ;
    - u_sequencer expiry_sequencer + FIXED ( 379944 0 ) N ;
    - u_shard0 wheel_shard + FIXED ( 0 166050 ) N ;
    - u_shard1 wheel_shard + FIXED ( 193972 166050 ) N ;
    - u_shard2 wheel_shard + FIXED ( 193972 0 ) FS ;
    - u_shard3 wheel_shard + FIXED ( 0 0 ) FS ;
    - u_crossbar.grant_reg SDFHx1_ASAP7_75t_R + PLACED ( 20000 120000 ) N ;
    - u_shard0_tie TIELOx1_ASAP7_75t_R + PLACED ( 37152 163620 ) N ;
END COMPONENTS
END DESIGN

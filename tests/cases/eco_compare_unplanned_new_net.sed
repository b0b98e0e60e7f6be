# Net spare_y added from u_load_b's output
s/^NETS 3 ;/NETS 4 ;/
/^END NETS/i\    - spare_y ( u_load_b Y ) + USE SIGNAL\n      + ROUTED Metal2 ( 19680 11760 ) ( * 13440 ) ;

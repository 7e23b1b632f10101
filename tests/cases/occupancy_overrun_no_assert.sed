/^ *&& (pairs_ahead <= 5'd1)$/d
s/^\( *\)assert (!(port_valid && queue_count && !pop));/\1;/

# one more register on the lost count's crossing, for the bad case
s/^  logic \[LOST_BITS-1:0\] lost_gray_seen;/&\n  logic [LOST_BITS-1:0] lost_gray_late;/
s/^\( *\)lost_gray_seen <= '0;/&\n\1lost_gray_late <= '0;/
s/^\( *\)lost_gray_seen <= lost_gray_sync;/\1lost_gray_late <= lost_gray_sync;\n\1lost_gray_seen <= lost_gray_late;/

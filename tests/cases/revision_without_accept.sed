# REVISION loaded into r_data whenever araddr decodes to CONFIG, not only on
# the edge that accepts the address, so a pending response takes the bits
s/CONFIG:      read_value = {16'd0, REVISION, 8'd0} | MATCH_LEN;/CONFIG:      read_value = MATCH_LEN;/
/r_error <= lite_araddr\[7:2\] > CONFIG;/ {
    n
    a\        if (lite_araddr[7:2] == CONFIG) begin\n            r_data[15:8] <= REVISION;\n        end
}

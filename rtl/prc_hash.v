// Set index from the index prefix of a key
module prc_hash (
    input  wire [76:0] key,
    output wire [7:0]  set
);

    // Index prefix: VRF, family and the first 24 (IPv4) or 48 (IPv6) destination bits
    wire        family;
    wire [47:0] dest;
    wire [63:0] folded;

    assign family = key[64];
    assign dest = family ? key[63:16] : {key[63:40], 24'h000000};
    assign folded = {3'b000, key[76:65], family, dest};

    // XOR of the eight bytes
    assign set = folded[63:56] ^ folded[55:48] ^ folded[47:40] ^ folded[39:32]
               ^ folded[31:24] ^ folded[23:16] ^ folded[15:8] ^ folded[7:0];

endmodule

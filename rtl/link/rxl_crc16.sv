// Flit header CRC-16

module rxl_crc16 (
  input  logic [47:0] data,
  output logic [15:0] crc
);

  // Each check bit is the parity of a fixed set of data bits, plus the
  // contribution of the 16'hFFFF seed (16'h0E10 after 48 shifts).
  localparam logic [47:0] MASK [16] = '{
    48'h88981a38d020,
    48'h444c0d1c6810,
    48'h2226068e3408,
    48'h111303471a04,
    48'h088981a38d02,
    48'h8cdcdae916a1,
    48'h466e6d748b50,
    48'h233736ba45a8,
    48'h119b9b5d22d4,
    48'h08cdcdae916a,
    48'h0466e6d748b5,
    48'h0233736ba45a,
    48'h8981a38d020d,
    48'h44c0d1c68106,
    48'h226068e34083,
    48'h11303471a041
  };

  localparam logic [15:0] SEED_TERM = 16'h0e10;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      crc[k] = ^(data & MASK[k]) ^ SEED_TERM[k];
    end
  end

endmodule

module brg_ecc (
  input  logic [23:0] data,
  output logic [5:0]  parity
);

  // csi-2 header hamming code, data bit 0 is bit 0 of the data identifier
  always_comb begin
    parity[0] = ^{data[0], data[1], data[2], data[4], data[5], data[7], data[10], data[11],
                  data[13], data[16], data[20], data[21], data[22], data[23]};
    parity[1] = ^{data[0], data[1], data[3], data[4], data[6], data[8], data[10], data[12],
                  data[14], data[17], data[20], data[21], data[22], data[23]};
    parity[2] = ^{data[0], data[2], data[3], data[5], data[6], data[9], data[11], data[12],
                  data[15], data[18], data[20], data[21], data[22]};
    parity[3] = ^{data[1], data[2], data[3], data[7], data[8], data[9], data[13], data[14],
                  data[15], data[19], data[20], data[21], data[23]};
    parity[4] = ^{data[4], data[5], data[6], data[7], data[8], data[9], data[16], data[17],
                  data[18], data[19], data[20], data[22], data[23]};
    parity[5] = ^{data[10], data[11], data[12], data[13], data[14], data[15], data[16], data[17],
                  data[18], data[19], data[21], data[22], data[23]};
  end

endmodule

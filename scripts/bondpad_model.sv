// simulation view of the kit's bond pad, which is metal only
module bondpad_70x70 (
  inout wire pad
);
endmodule

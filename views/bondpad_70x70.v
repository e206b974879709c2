// Bond pad

// The pad opening with its metal stack, bonded to the pin of its I/O cell
module bondpad_70x70 (pad);
  input pad;
endmodule

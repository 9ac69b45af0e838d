(* blackbox *)
module DLLx1_ASAP7_75t_R (output Q, input D, input CLK);
endmodule

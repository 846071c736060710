module svr_revision #(
  parameter logic [7:0] VALUE = 8'h01
) (
  output logic [7:0] revision
);

  // one tie cell a bit, so that a metal change can move a bit to a spare tie of the other value
  for (genvar index = 0; index < 8; index++) begin : g_bit
    if (VALUE[index]) begin : g_high
      TIEHIx1_ASAP7_75t_R u_cell (
        .H(revision[index])
      );
    end else begin : g_low
      TIELOx1_ASAP7_75t_R u_cell (
        .L(revision[index])
      );
    end
  end

endmodule

// Revision A1 logic on spare gates: the error response and the revision in ID's low bits.
module a1_patch (
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic        pready,
  input  logic [11:2] paddr,
  input  logic        prdata0_next_a0,   // D of prdata[0] in A0
  input  logic        prdata1_next_a0,   // D of prdata[1] in A0
  input  logic        ack_lba27_a0,      // D of u_hazard.ack_lba[27] in A0
  output logic        pslverr,
  output logic        prdata0_next,
  output logic        prdata1_next,
  output logic        ack_lba27
);

  // OLD DATA
  // A0's D driver of prdata[0] is a small cell beside the flop, and meets the two data gates
  // through a spare buffer; the slew of its net at SS was 325 ps against 320 without it
  BUFx2_ASAP7_75t_R   prdata0_buffer (.A(prdata0_next_a0), .Y(prdata0_old));

  // INPUT BUFFERS
  // The patch meets each APB input through a spare buffer of its own beside the port's
  // own input buffer, so that every port still meets a buffer first.
  BUFx2_ASAP7_75t_R   psel_buffer (.A(psel), .Y(psel_buffered));
  BUFx4_ASAP7_75t_R   penable_buffer (.A(penable), .Y(penable_buffered));
  BUFx2_ASAP7_75t_R   pwrite_buffer (.A(pwrite), .Y(pwrite_buffered));
  BUFx4_ASAP7_75t_R   address_11_buffer (.A(paddr[11]), .Y(address_11));
  BUFx2_ASAP7_75t_R   address_10_buffer (.A(paddr[10]), .Y(address_10));
  BUFx4_ASAP7_75t_R   address_9_buffer (.A(paddr[9]), .Y(address_9));
  BUFx2_ASAP7_75t_R   address_8_buffer (.A(paddr[8]), .Y(address_8));
  BUFx4_ASAP7_75t_R   address_7_buffer (.A(paddr[7]), .Y(address_7));
  BUFx2_ASAP7_75t_R   address_6_buffer (.A(paddr[6]), .Y(address_6));
  BUFx4_ASAP7_75t_R   address_5_buffer (.A(paddr[5]), .Y(address_5));
  BUFx2_ASAP7_75t_R   address_4_buffer (.A(paddr[4]), .Y(address_4));
  BUFx4_ASAP7_75t_R   address_3_buffer (.A(paddr[3]), .Y(address_3));
  BUFx2_ASAP7_75t_R   address_2_buffer (.A(paddr[2]), .Y(address_2));

  // ADDRESS DECODE
  // Only the kinds of the spare groups are used. An AOI21 with both A inputs on one net
  // serves as NOR2, and an OAI21 so as NAND2, so that four groups can hold the patch.
  NOR2x1_ASAP7_75t_R  high_11_10 (.A(address_11), .B(address_10), .Y(zero_11_10));
  NOR2x1_ASAP7_75t_R  high_9_8 (.A(address_9), .B(address_8), .Y(zero_9_8));
  AOI21x1_ASAP7_75t_R high_7_6 (.A1(address_7), .A2(address_7), .B(address_6), .Y(zero_7_6));
  NAND2x1_ASAP7_75t_R high_11_8 (.A(zero_11_10), .B(zero_9_8), .Y(any_11_8));
  INVx2_ASAP7_75t_R   high_7_6_any (.A(zero_7_6), .Y(any_7_6));
  NOR2x1_ASAP7_75t_R  high_zero (.A(any_11_8), .B(any_7_6), .Y(word_high_zero));
  NOR2x1_ASAP7_75t_R  low_5_4 (.A(address_5), .B(address_4), .Y(zero_5_4));
  AOI21x1_ASAP7_75t_R low_3_2 (.A1(address_3), .A2(address_3), .B(address_2), .Y(zero_3_2));
  XOR2x1_ASAP7_75t_R  low_ctrl_err (.A(address_3), .B(address_2), .Y(one_of_3_2));

  // ERROR RESPONSE
  // Words 3, 14 and 15 of the low nibble are unmapped, and a write needs word 1 or 2. The
  // output keeps a buffer of its own, as every port does.
  AO22x1_ASAP7_75t_R  low_unmapped_term (.A1(zero_5_4), .A2(address_2), .B1(address_5), .B2(address_4), .Y(low_3_or_high));
  NAND2x1_ASAP7_75t_R low_mapped (.A(address_3), .B(low_3_or_high), .Y(word_low_mapped));
  INVx2_ASAP7_75t_R   read (.A(pwrite_buffered), .Y(not_write));
  AO22x1_ASAP7_75t_R  low_allowed (.A1(not_write), .A2(word_low_mapped), .B1(zero_5_4), .B2(one_of_3_2), .Y(access_low_allowed));
  NAND2x1_ASAP7_75t_R enable_ready (.A(penable_buffered), .B(pready), .Y(not_enable_ready));
  INVx2_ASAP7_75t_R   access (.A(not_enable_ready), .Y(enable_ready));
  NAND2x1_ASAP7_75t_R access_phase (.A(psel_buffered), .B(enable_ready), .Y(not_access_phase));
  AOI21x1_ASAP7_75t_R error (.A1(word_high_zero), .A2(access_low_allowed), .B(not_access_phase), .Y(error_response));
  BUFx4_ASAP7_75t_R   output_buffer (.A(error_response), .Y(pslverr));

  // ID READ
  // prdata[0] is cleared and prdata[1] set where A0 loaded ID's low bits 01
  OAI21x1_ASAP7_75t_R read_load (.A1(psel_buffered), .A2(psel_buffered), .B(not_enable_ready), .Y(not_read_load));
  OAI21x1_ASAP7_75t_R low_zero (.A1(zero_5_4), .A2(zero_5_4), .B(zero_3_2), .Y(not_low_zero));
  INVx2_ASAP7_75t_R   low_zero_word (.A(not_low_zero), .Y(word_low_zero));
  OAI21x1_ASAP7_75t_R identifier (.A1(word_high_zero), .A2(word_high_zero), .B(word_low_zero), .Y(not_identifier));
  AOI21x1_ASAP7_75t_R identifier_read (.A1(not_read_load), .A2(not_read_load), .B(not_identifier), .Y(identifier_load));
  AO22x1_ASAP7_75t_R  bit0 (.A1(prdata0_old), .A2(not_read_load), .B1(prdata0_old), .B2(not_identifier), .Y(prdata0_next));
  AO22x1_ASAP7_75t_R  bit1 (.A1(identifier_load), .A2(prdata0_old), .B1(prdata1_next_a0), .B2(prdata1_next_a0), .Y(prdata1_next));

  // HOLD
  // mc_ack_data[27] into the hazard table had the least hold at SS after the patch, 24.3 ps
  // against A0's 26.1 ps, since its input delay counts from a reference arrival that moved
  BUFx2_ASAP7_75t_R   hold_ack_lba27 (.A(ack_lba27_a0), .Y(ack_lba27));

endmodule

// Shared record formats and constants of the P2L engine.
package p2l_pkg;

  // SIZES
  localparam int LBA_BITS = 40;
  localparam int SEQ_BITS = 16;
  localparam int CRC_BITS = 8;
  localparam int SLOT_BITS = 7;
  localparam int SEGMENT_BITS = 25;
  localparam int PPA_BITS = SEGMENT_BITS + SLOT_BITS;
  localparam int ZONE_BITS = 4;
  localparam int ZONES = 16;
  localparam int SEGMENT_RECORDS = 128;
  localparam int TAG_BITS = 6;
  localparam int TAGS = 64;
  localparam int HAZARD_ENTRIES = 32;
  localparam int BANKS = 8;

  // RECORD FIELDS
  localparam int LBA_LSB = 0;
  localparam int SEQ_LSB = 40;
  localparam int CRC_LSB = 56;

  // RUN-BUFFER WORD FIELDS
  localparam int RUN_SLOT_LSB = 56;
  localparam int RUN_CRC_GOOD_BIT = 63;

  // CRC-8, polynomial 0x07, initial value 0, bit 55 first
  // Each CRC bit is the parity of a fixed set of data bits, written out so that
  // synthesis builds balanced XOR trees instead of the serial division.
  localparam logic [55:0] CRC_MASK [8] = '{
    56'h77298cd0ad51c1,
    56'h997a9571f7f243,
    56'h45dca63342b547,
    56'h8bb94c66856a8e,
    56'h177298cd0ad51c,
    56'h2ee5319a15aa38,
    56'h5dca63342b5470,
    56'hbb94c66856a8e0
  };

  function automatic logic [7:0] crc8(input logic [55:0] data);
    logic [7:0] crc;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      crc[bit_index] = ^(data & CRC_MASK[bit_index]);
    end
    return crc;
  endfunction

  // True when sequence a is strictly newer than b (serial-number arithmetic on 16 bits)
  function automatic logic seq_newer(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] difference;
    difference = a - b;
    return (a != b) && !difference[15];
  endfunction

endpackage

`timescale 1ns/1ps
package p2l_ref_pkg;

  // SIZES
  localparam int SEGMENT_SLOTS = 128;
  localparam int ZONE_COUNT = 16;
  localparam int TAG_COUNT = 64;
  localparam int HAZARD_DEPTH = 32;

  // DECISIONS
  localparam int DECIDE_NONE = 0;
  localparam int DECIDE_CRC = 1;
  localparam int DECIDE_MISS = 2;
  localparam int DECIDE_HAZARD = 3;
  localparam int DECIDE_RELOCATE = 4;
  localparam int DECIDE_EITHER = 5;        // hazard entry inside its visibility window

  // RECORD FORMAT
  // Long division of {data, 8'h00} by x^8+x^2+x+1, top bit first.
  function automatic logic [7:0] crc8(input logic [55:0] data);
    logic [63:0] remainder;
    remainder = {data, 8'h00};
    for (int position = 63; position >= 8; position--) begin
      if (remainder[position]) begin
        remainder[position -: 9] = remainder[position -: 9] ^ 9'h107;
      end
    end
    return remainder[7:0];
  endfunction

  function automatic logic [63:0] make_record(input logic [39:0] lba, input logic [15:0] sequence_number);
    logic [55:0] body;
    body = {sequence_number, lba};
    return {crc8(body), body};
  endfunction

  function automatic bit record_good(input logic [63:0] record);
    return record[63:56] == crc8(record[55:0]);
  endfunction

  function automatic logic [39:0] record_lba(input logic [63:0] record);
    return record[39:0];
  endfunction

  function automatic logic [15:0] record_sequence(input logic [63:0] record);
    return record[55:40];
  endfunction

  // Known answers, taken from a byte-wise CRC-8 (0x07) of the same 7 bytes
  function automatic int crc8_self_test();
    int failures;
    failures = 0;
    if (crc8(56'h0) != 8'h00) failures++;
    if (crc8(56'h31323334353637) != 8'h78) failures++;
    if (crc8(56'hffff123456789a) != 8'h70) failures++;
    if (crc8(56'hffffffffffffff) != 8'h0c) failures++;
    return failures;
  endfunction

  // SEQUENCE ORDER
  // Serial-number order on 16 bits: a is newer than b when (a - b) mod 2^16 lies in [1, 32767].
  function automatic bit sequence_newer(input logic [15:0] a, input logic [15:0] b);
    int unsigned distance;
    distance = (32'(a) + 32'h10000 - 32'(b)) % 32'h10000;
    return distance >= 1 && distance <= 32767;
  endfunction

  // STAGING PLACEMENT
  function automatic int staging_bank(input int zone, input int slot);
    return ((slot % 8) + (zone % 8)) % 8;
  endfunction

  function automatic int staging_word(input int zone, input int slot);
    return zone * 16 + slot / 8;
  endfunction

  function automatic logic [31:0] make_ppa(input logic [24:0] segment_number, input int slot);
    return {segment_number, 7'(slot)};
  endfunction

  // SORT KEY
  function automatic logic [46:0] sort_key(input logic [63:0] record, input int slot);
    return {record[39:0], 7'(slot)};
  endfunction

  // PORT WORDS
  function automatic logic [127:0] make_entry(input logic [39:0] lba, input logic [15:0] sequence_number,
                                              input logic [31:0] ppa);
    logic [127:0] entry;
    entry = '0;
    entry[39:0] = lba;
    entry[55:40] = sequence_number;
    entry[87:56] = ppa;
    return entry;
  endfunction

  // The last entry of a segment carries the end flag and the segment's counts, itself counted as relocated
  function automatic logic [127:0] make_end_entry(input logic [39:0] lba, input logic [15:0] sequence_number,
                                                  input logic [31:0] ppa, input int relocated, input int stale,
                                                  input int crc_bad);
    logic [127:0] entry;
    entry = make_entry(lba, sequence_number, ppa);
    entry[88] = 1'b1;
    entry[103:96] = 8'(relocated);
    entry[111:104] = 8'(stale);
    entry[119:112] = 8'(crc_bad);
    return entry;
  endfunction

  function automatic logic [127:0] make_marker(input logic [24:0] segment_number, input int relocated,
                                               input int stale, input int crc_bad);
    logic [127:0] marker;
    marker = '0;
    marker[127] = 1'b1;
    marker[24:0] = segment_number;
    marker[39:32] = 8'(relocated);
    marker[47:40] = 8'(stale);
    marker[55:48] = 8'(crc_bad);
    return marker;
  endfunction

  function automatic logic [127:0] make_segment_header(input int count, input int zone);
    logic [127:0] header;
    header = '0;
    header[7:0] = 8'(count);
    header[11:8] = 4'(zone);
    return header;
  endfunction

  function automatic logic [63:0] make_lane(input logic [39:0] lba, input logic [15:0] sequence_number,
                                            input int zone, input bit close);
    logic [63:0] lane;
    lane = '0;
    lane[39:0] = lba;
    lane[55:40] = sequence_number;
    lane[59:56] = 4'(zone);
    lane[60] = 1'b1;
    lane[61] = close;
    return lane;
  endfunction

  // VALIDITY RULE
  function automatic int decide(input bit crc_good, input bit mapped, input logic [31:0] map_ppa,
                                input logic [31:0] own_ppa, input bit hazard_seen, input bit hazard_maybe);
    if (!crc_good) return DECIDE_CRC;
    if (!mapped || map_ppa != own_ppa) return DECIDE_MISS;
    if (hazard_seen) return DECIDE_HAZARD;
    if (hazard_maybe) return DECIDE_EITHER;
    return DECIDE_RELOCATE;
  endfunction

endpackage

// Counter update with the two-deep bypass, the saturating add and the write back.
module fac_update (
  input  logic             clk,
  input  logic             reset_n,
  // result of the decision stage
  input  logic             update,
  input  logic             fresh,
  input  logic             push,
  input  logic             sweep,
  input  logic             entry_sub,
  input  logic [5:0]       entry_bucket,
  input  logic [1:0]       entry_way,
  input  logic [13:0]      len,
  input  logic [127:0]     key,            // swept key from the key memory
  input  logic [127:0]     packet_key,
  input  logic             swept_inserted,
  input  logic [3:0]       epoch,
  // counter memories, subtable A ways 0 to 3 then B
  input  logic [7:0][63:0] read_data,
  output logic [7:0]       write_enable,
  output logic [5:0]       write_address,
  output logic [63:0]      write_data,
  // export
  output logic             sweep_s2,
  output logic             sweep_s3,
  output logic             record_push,
  output logic [204:0]     record
);

  localparam logic [36:0] BYTES_MAX = '1;
  localparam logic [26:0] PACKETS_MAX = '1;

  logic         s2_update;
  logic         s2_fresh;
  logic         s2_push;
  logic [8:0]   s2_entry;    // {subtable, bucket, way}
  logic [13:0]  s2_len;
  logic [127:0] s2_key;
  logic         s2_forward;

  logic         s3_update;
  logic         s3_push;
  logic         s3_clear;
  logic         s3_take_newer;
  logic         s3_take_older;
  logic         s3_take_memory;
  logic [8:0]   s3_entry;
  logic [13:0]  s3_len;
  logic [127:0] s3_key;
  logic [63:0]  s3_count;

  logic         newer_valid;
  logic [8:0]   newer_entry;
  logic [63:0]  newer_count;
  logic [63:0]  older_count;

  logic         match_newer;
  logic         match_older;
  logic [63:0]  current;
  logic [37:0]  bytes_sum;
  logic [36:0]  bytes_next;
  logic [26:0]  packets_next;
  logic [63:0]  count_next;

  // S2
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s2_update <= 1'b0;
      s2_fresh <= 1'b0;
      s2_push <= 1'b0;
      sweep_s2 <= 1'b0;
    end else begin
      s2_update <= update;
      s2_fresh <= fresh;
      s2_push <= push;
      sweep_s2 <= sweep;
    end
  end

  // A packet carries its own key, which the sweep operation right behind it takes when the
  // packet inserted the swept entry.
  always_ff @(posedge clk) begin
    s2_entry <= {entry_sub, entry_bucket, entry_way};
    s2_len <= len;
    s2_key <= sweep ? key : packet_key;
    s2_forward <= swept_inserted;
  end

  // BYPASS MATCH
  // The operation one ahead writes after this read, and the one two ahead at the same
  // edge, where the memory's result is undefined. Both are taken from the sum registers.
  assign match_newer = s3_update && s3_entry == s2_entry;
  assign match_older = newer_valid && newer_entry == s2_entry;

  // S3
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s3_update <= 1'b0;
      s3_push <= 1'b0;
      sweep_s3 <= 1'b0;
    end else begin
      s3_update <= s2_update;
      s3_push <= s2_push;
      sweep_s3 <= sweep_s2;
    end
  end

  always_ff @(posedge clk) begin
    s3_clear <= sweep_s2;
    s3_take_newer <= !s2_fresh && match_newer;
    s3_take_older <= !s2_fresh && !match_newer && match_older;
    s3_take_memory <= !s2_fresh && !match_newer && !match_older;
    s3_entry <= s2_entry;
    s3_len <= s2_len;
    s3_key <= s2_forward ? s3_key : s2_key;
    s3_count <= read_data[{s2_entry[8], s2_entry[1:0]}];
  end

  // S4 ADD
  // A new entry starts from zero, so none of the three sources is taken for it.
  assign current = ({64{s3_take_newer}} & newer_count)
                 | ({64{s3_take_older}} & older_count)
                 | ({64{s3_take_memory}} & s3_count);
  assign bytes_sum = {1'b0, current[36:0]} + {24'b0, s3_len};
  assign bytes_next = bytes_sum[37] ? BYTES_MAX : bytes_sum[36:0];
  assign packets_next = current[63:37] == PACKETS_MAX ? PACKETS_MAX : current[63:37] + 27'd1;
  assign count_next = s3_clear ? 64'b0 : {packets_next, bytes_next};

  // COUNTER WRITE
  always_comb begin
    write_enable = '0;
    write_enable[{s3_entry[8], s3_entry[1:0]}] = s3_update;
  end

  assign write_address = s3_entry[7:2];
  assign write_data = count_next;

  // SUM REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n)
      newer_valid <= 1'b0;
    else
      newer_valid <= s3_update;
  end

  always_ff @(posedge clk) begin
    newer_entry <= s3_entry;
    newer_count <= count_next;
    older_count <= newer_count;
  end

  // RECORD
  // A swept entry leaves with the counts it held before it is cleared.
  assign record_push = s3_push;
  assign record = {epoch, s3_entry, current, s3_key};

endmodule

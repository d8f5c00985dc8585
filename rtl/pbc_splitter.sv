// ---------------------------------------------------------------
// pbc_splitter.sv: line 0 header parser
// ---------------------------------------------------------------
module pbc_splitter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Stage A: line 0 in the ingress register
  input  logic         stage_a_load,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0] ingress_line,
  /* verilator lint_on UNUSEDSIGNAL */

  // Stage B: line 0 in the staging register
  input  logic         stage_b_load,
  input  logic         line0_leave,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0] staged_line,
  /* verilator lint_on UNUSEDSIGNAL */

  // Results
  output logic         line1_header,
  output logic         parse_valid,
  output logic [14:0]  parse_summary
);

  // ---------------------------------------------------------------
  // Field values
  // ---------------------------------------------------------------
  localparam logic [15:0] ETHERTYPE_VLAN = 16'h8100;
  localparam logic [15:0] ETHERTYPE_QINQ = 16'h88A8;
  localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  localparam logic [15:0] ETHERTYPE_IPV6 = 16'h86DD;
  localparam logic [7:0]  PROTOCOL_TCP   = 8'd6;
  localparam logic [7:0]  PROTOCOL_UDP   = 8'd17;

  function automatic logic [7:0] line_byte(input logic [511:0] line, input int index);
    return line[8*index +: 8];
  endfunction

  // ---------------------------------------------------------------
  // Stage A: tags, L3 type and header sizes at each L3 position
  // ---------------------------------------------------------------
  // Position p is the L3 start after p tags, at byte 14 + 4p. Every
  // position is decoded in parallel and the tag chain picks one. The L4
  // header starts at byte 14 + 4 * l4_words.
  logic [2:0][15:0] ethertype;
  logic [2:0][7:0]  l3_first_byte;
  logic [2:0][7:0]  ipv4_protocol;
  logic [2:0][7:0]  ipv6_next_header;
  logic [1:0]       is_tag;
  logic [2:0]       is_ipv4;
  logic [2:0]       is_ipv6;
  logic [2:0]       is_tcp;
  logic [2:0]       is_udp;
  logic [2:0]       has_options;
  logic [2:0][4:0]  l4_words;
  logic [2:0][4:0]  offset_select;
  logic [2:0]       offset_missing;
  logic [2:0][4:0]  base_words;

  for (genvar p = 0; p < 3; p++) begin : g_position
    assign ethertype[p]        = {line_byte(ingress_line, 12 + 4*p), line_byte(ingress_line, 13 + 4*p)};
    assign l3_first_byte[p]    = line_byte(ingress_line, 14 + 4*p);
    assign ipv4_protocol[p]    = line_byte(ingress_line, 23 + 4*p);
    assign ipv6_next_header[p] = line_byte(ingress_line, 20 + 4*p);

    assign is_ipv4[p] = (ethertype[p] == ETHERTYPE_IPV4) && (l3_first_byte[p][7:4] == 4'd4)
                        && (l3_first_byte[p][3:0] >= 4'd5);
    assign is_ipv6[p] = (ethertype[p] == ETHERTYPE_IPV6) && (l3_first_byte[p][7:4] == 4'd6);

    assign is_tcp[p] = (is_ipv4[p] && (ipv4_protocol[p] == PROTOCOL_TCP))
                       || (is_ipv6[p] && (ipv6_next_header[p] == PROTOCOL_TCP));
    assign is_udp[p] = (is_ipv4[p] && (ipv4_protocol[p] == PROTOCOL_UDP))
                       || (is_ipv6[p] && (ipv6_next_header[p] == PROTOCOL_UDP));
    assign has_options[p] = is_ipv4[p] && (l3_first_byte[p][3:0] != 4'd5);
    assign l4_words[p]    = 5'(p) + (is_ipv4[p] ? {1'b0, l3_first_byte[p][3:0]} : 5'd10);

    // The TCP data offset byte is at 26 + 4 * l4_words, inside line 0
    // only for l4_words 5 to 9 (bytes 46 to 62).
    for (genvar i = 0; i < 5; i++) begin : g_offset
      assign offset_select[p][i] = is_tcp[p] && (l4_words[p] == 5'(i + 5));
    end
    assign offset_missing[p] = is_tcp[p] && (l4_words[p] > 5'd9);

    // Header length is 4 * words + 2. A TCP header inside line 0 adds
    // its data offset in stage B.
    always_comb begin
      if (is_tcp[p]) begin
        base_words[p] = l4_words[p] + (offset_missing[p] ? 5'd8 : 5'd3);
      end else if (is_udp[p]) begin
        base_words[p] = l4_words[p] + 5'd5;
      end else if (is_ipv4[p] || is_ipv6[p]) begin
        base_words[p] = l4_words[p] + 5'd3;
      end else begin
        base_words[p] = 5'(p) + 5'd3;
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_tag
    assign is_tag[p] = (ethertype[p] == ETHERTYPE_VLAN) || (ethertype[p] == ETHERTYPE_QINQ);
  end

  // Tag chain. A third tag needs no test, because its EtherType is
  // neither IPv4 nor IPv6 and so leaves l3 at 0.
  logic [2:0] position;
  logic [1:0] vlans;

  assign position[0] = !is_tag[0];
  assign position[1] = is_tag[0] && !is_tag[1];
  assign position[2] = is_tag[0] && is_tag[1];
  assign vlans       = {is_tag[0] && is_tag[1], is_tag[0] && !is_tag[1]};

  // Stage A registers, clock gated to keep the tail hold off their inputs
  logic       stage_a_clk;
  logic [1:0] stage_a_vlans;
  logic [1:0] stage_a_l3;
  logic       stage_a_options;
  logic       stage_a_tcp;
  logic       stage_a_udp;
  logic       stage_a_min;
  logic [4:0] stage_a_offset_select;
  logic [4:0] stage_a_base_words;

  pbc_clock_gate u_stage_a_gate (
    .clk         (clk),
    .enable      (stage_a_load),
    .test_enable (scan_en),
    .gated_clk   (stage_a_clk)
  );

  always_ff @(posedge stage_a_clk) begin
    stage_a_vlans         <= vlans;
    stage_a_l3            <= {|(position & is_ipv6), |(position & is_ipv4)};
    stage_a_options       <= |(position & has_options);
    stage_a_tcp           <= |(position & is_tcp);
    stage_a_udp           <= |(position & is_udp);
    stage_a_min           <= |(position & offset_missing);
    stage_a_offset_select <= ({5{position[0]}} & offset_select[0])
                             | ({5{position[1]}} & offset_select[1])
                             | ({5{position[2]}} & offset_select[2]);
    stage_a_base_words    <= ({5{position[0]}} & base_words[0])
                             | ({5{position[1]}} & base_words[1])
                             | ({5{position[2]}} & base_words[2]);
  end

  // ---------------------------------------------------------------
  // Stage B: TCP data offset and header length
  // ---------------------------------------------------------------
  logic [3:0] data_offset;
  logic [4:0] offset_words;
  logic [4:0] header_words;

  assign data_offset = ({4{stage_a_offset_select[0]}} & staged_line[8*46+7 -: 4])
                       | ({4{stage_a_offset_select[1]}} & staged_line[8*50+7 -: 4])
                       | ({4{stage_a_offset_select[2]}} & staged_line[8*54+7 -: 4])
                       | ({4{stage_a_offset_select[3]}} & staged_line[8*58+7 -: 4])
                       | ({4{stage_a_offset_select[4]}} & staged_line[8*62+7 -: 4]);

  // A data offset below 5 counts as 5. The select is all zeros unless a
  // TCP header has its data offset in line 0.
  always_comb begin
    if (stage_a_offset_select == 5'd0) begin
      offset_words = 5'd0;
    end else if (data_offset < 4'd5) begin
      offset_words = 5'd5;
    end else begin
      offset_words = {1'b0, data_offset};
    end
  end

  // At most 110 bytes, so the 7-bit field never reaches its saturation
  // value of 127
  assign header_words = stage_a_base_words + offset_words;

  // Stage B registers
  always_ff @(posedge clk) begin
    if (stage_b_load) begin
      line1_header  <= (header_words >= 5'd16) || stage_a_min;
      parse_summary <= {stage_a_min,
                        {stage_a_udp, stage_a_tcp},
                        stage_a_options,
                        stage_a_l3,
                        stage_a_vlans,
                        {header_words, 2'b10}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parse_valid <= 1'b0;
    end else begin
      parse_valid <= line0_leave;
    end
  end

endmodule

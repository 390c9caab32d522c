// ============================================================================
// sram_defect.sv
// Planted SRAM defects for gate-level MBIST runs
// ============================================================================

// Sits between an SRAM model and its ports. Defects are planted by one
// plusarg, +sram_defect=SPEC,SPEC,..., each SPEC naming one macro:
//   stuck:PATH:BIT:VALUE   read data bit BIT stuck at VALUE
//   alias:PATH:BIT         address bit BIT ignored, so each word with that
//                          bit set aliases to the word without it
// PATH is the macro instance below the testbench's DUT, written without
// escapes (u_slice0.u_meta_cache.g_way[1].u_data.g_256x64.u_macro).

module sram_defect #(
  parameter int ADDR_WIDTH = 8,
  parameter int DATA_WIDTH = 64
) (
  input  logic [ADDR_WIDTH-1:0] addr_in,
  output logic [ADDR_WIDTH-1:0] addr_seen,
  input  logic [DATA_WIDTH-1:0] data_array,
  output logic [DATA_WIDTH-1:0] data_out
);

  int   stuck_bit   = -1;
  logic stuck_value = 1'b0;
  int   alias_bit   = -1;

  // --------------------------------------------------------------------------
  // Plusargs
  // --------------------------------------------------------------------------

  // Path of the enclosing macro below the DUT. Inside this function %m
  // ends in the function and the instance of this module, and it may
  // carry the escapes of a flattened netlist name or not.
  function automatic string macro_path();
    string full;
    string plain;
    int    dots;
    int    second;
    int    before_last;
    int    last;
    full = $sformatf("%m");
    plain = "";
    for (int index = 0; index < full.len(); index++)
      if (full[index] != "\\" && full[index] != " ")
        plain = {plain, full.substr(index, index)};
    dots = 0;
    second = -1;
    before_last = -1;
    last = -1;
    for (int index = 0; index < plain.len(); index++) begin
      if (plain[index] == ".") begin
        dots++;
        if (dots == 2)
          second = index;
        before_last = last;
        last = index;
      end
    end
    if (dots < 4)
      return plain;
    return plain.substr(second + 1, before_last - 1);
  endfunction

  // Field number of text split at separator, and the count of fields
  function automatic string field(input string text, input byte separator, input int number);
    int first;
    int found;
    first = 0;
    found = 0;
    for (int index = 0; index <= text.len(); index++) begin
      if (index == text.len() || text[index] == separator) begin
        if (found == number)
          return text.substr(first, index - 1);
        found++;
        first = index + 1;
      end
    end
    return "";
  endfunction

  function automatic int fields(input string text, input byte separator);
    int count;
    count = 1;
    for (int index = 0; index < text.len(); index++)
      if (text[index] == separator)
        count++;
    return count;
  endfunction

  initial begin
    string me;
    string specs;
    string spec;
    string kind;
    string path;
    string number;
    string value;
    int    size;
    me = macro_path();
    if ($value$plusargs("sram_defect=%s", specs)) begin
      for (int item = 0; item < fields(specs, ","); item++) begin
        spec   = field(specs, ",", item);
        size   = fields(spec, ":");
        kind   = field(spec, ":", 0);
        path   = field(spec, ":", 1);
        number = field(spec, ":", 2);
        value  = field(spec, ":", 3);
        if (size < 3 || path != me)
          continue;
        if (kind == "stuck" && size == 4 && number.atoi() < DATA_WIDTH && value.atoi() < 2) begin
          stuck_bit   = number.atoi();
          stuck_value = value.atoi();
          $display("DEFECT %s stuck data bit %0d at %0d", me, stuck_bit, stuck_value);
        end else if (kind == "alias" && size == 3 && number.atoi() < ADDR_WIDTH) begin
          alias_bit = number.atoi();
          $display("DEFECT %s alias address bit %0d", me, alias_bit);
        end else begin
          $display("FAIL sram defect %s does not fit %s (%0d words of %0d bits)",
                   spec, me, 1 << ADDR_WIDTH, DATA_WIDTH);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Faulty address and data
  // --------------------------------------------------------------------------

  always_comb begin
    addr_seen = addr_in;
    if (alias_bit >= 0)
      addr_seen[alias_bit] = 1'b0;
  end

  always_comb begin
    data_out = data_array;
    if (stuck_bit >= 0)
      data_out[stuck_bit] = stuck_value;
  end

endmodule

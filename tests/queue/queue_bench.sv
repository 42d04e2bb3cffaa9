// Hit queue with the register file and the compare unit on its t_max path, one stimulus line a cycle.
module queue_bench;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  // stimulus
  logic        check;
  logic        check_slot;
  logic [31:0] t;
  logic        pass_flags;
  logic [23:0] id;
  logic [15:0] tex_u;
  logic [15:0] tex_v;
  logic        clear;
  logic        clear_slot;
  logic        read_slot;
  logic [1:0]  read_beat;
  logic [15:0] read_tag;
  logic        load;
  logic [4:0]  load_addr;
  logic [31:0] load_data;

  // final comparison t <= t_max, with t_max read on the file's port 3
  logic [23:0] read_select [4];
  logic [31:0] read_data [4];
  logic        le_flag;
  logic [31:0] compare_result;
  logic [4:0]  tmax_entry;

  assign tmax_entry = {1'b0, check_slot, 3'd7};
  assign read_select[0] = 24'd0;
  assign read_select[1] = 24'd0;
  assign read_select[2] = 24'd0;
  assign read_select[3] = 24'd1 << tmax_entry;

  psi_fcmp u_compare (
    .op(2'd1),
    .a(t),
    .b(read_data[3]),
    .result(compare_result),
    .flag(le_flag)
  );

  // queue
  logic         tmax_write;
  logic [4:0]   tmax_addr;
  logic [31:0]  tmax_value;
  logic [127:0] beat_data;

  psi_hit_queue u_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .check(check),
    .check_slot(check_slot),
    .t(t),
    .le_flag(le_flag),
    .pass_flags(pass_flags),
    .id(id),
    .tex_u(tex_u),
    .tex_v(tex_v),
    .clear(clear),
    .clear_slot(clear_slot),
    .read_slot(read_slot),
    .read_beat(read_beat),
    .read_tag(read_tag),
    .tmax_write(tmax_write),
    .tmax_addr(tmax_addr),
    .tmax_value(tmax_value),
    .beat_data(beat_data)
  );

  // Port 2 is shared by the t_max update and the ray load. As in the lane, every
  // final comparison writes the t_max entry, with its own value when there is no update.
  logic [23:0] write_select [3];
  logic [31:0] write_data [3];
  logic [31:0] tmax_data;

  assign tmax_data = tmax_write ? tmax_value : read_data[3];
  assign write_select[0] = 24'd0;
  assign write_select[1] = 24'd0;
  assign write_select[2] = check ? (24'd1 << tmax_entry) : (load ? (24'd1 << load_addr) : 24'd0);
  assign write_data[0] = 32'd0;
  assign write_data[1] = 32'd0;
  assign write_data[2] = check ? tmax_data : load_data;

  psi_regfile u_file (
    .clk(clk),
    .scan_en(1'b0),
    .read_select(read_select),
    .read_data(read_data),
    .write_select(write_select),
    .write_data(write_data)
  );

  // driver and trace
  string stimulus_path;
  string trace_path;
  int stimulus_file;
  int trace_file;
  int fields;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path))
      $fatal(1, "no +stimulus file given");
    if (!$value$plusargs("trace=%s", trace_path))
      $fatal(1, "no +trace file given");
    stimulus_file = $fopen(stimulus_path, "r");
    if (stimulus_file == 0)
      $fatal(1, "cannot open %s", stimulus_path);
    trace_file = $fopen(trace_path, "w");
    if (trace_file == 0)
      $fatal(1, "cannot open %s", trace_path);

    {check, check_slot, t, pass_flags, id, tex_u, tex_v} = '0;
    {clear, clear_slot, read_slot, read_beat, read_tag} = '0;
    {load, load_addr, load_data} = '0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    forever begin
      fields = $fscanf(stimulus_file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                       check, check_slot, t, pass_flags, id, tex_u, tex_v,
                       clear, clear_slot, read_slot, read_beat, read_tag,
                       load, load_addr, load_data);
      if (fields != 15)
        break;
      #1;
      $fdisplay(trace_file, "%h %h %h %h %h %h %h",
                le_flag, tmax_write, tmax_addr, tmax_value, beat_data,
                u_file.entries[7], u_file.entries[15]);
      @(negedge clk);
    end

    $fclose(trace_file);
    if (!$feof(stimulus_file))
      $fatal(1, "stimulus line not read, %0d fields", fields);
    $finish;
  end

endmodule

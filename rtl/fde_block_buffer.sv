// Block buffers. Three single-port buffers rotate between the inverse
// transform, which writes pair m of each valid block to word m, and the two
// engines, which get the blocks alternately. A buffer belongs to one agent at
// a time, and its port follows that owner. Block tags wait in a small FIFO
// from the input stage until their block leaves the inverse transform.
module fde_block_buffer
  import fde_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            advance,
  input  logic                            in_first,
  input  logic [SAMPLE_BITS-1:0]          in_low,
  input  logic [SAMPLE_BITS-1:0]          in_high,
  input  logic                            tag_push,
  input  logic                            tag_valid,
  input  logic                            tag_packet,
  input  logic [1:0]                      tag_mod,
  output logic [1:0]                      block_ready,
  output logic [1:0]                      block_packet,
  output logic [1:0][1:0]                 block_mod,
  input  logic [1:0]                      block_take,
  input  logic [1:0]                      read_enable,
  input  logic [1:0][7:0]                 read_word,
  output logic [1:0][PAIR_BITS-1:0]       read_data,
  input  logic [1:0]                      block_done,
  output logic                            idle
);

  localparam int BUFFERS = 3;
  localparam int TAG_SLOTS = 4;
  localparam int SLOT_BITS = $clog2(TAG_SLOTS);

  typedef enum logic [1:0] {
    FREE,
    WRITER,
    ENGINE0,
    ENGINE1
  } owner_t;

  // tag FIFO
  logic [SLOT_BITS-1:0] tag_head;
  logic [SLOT_BITS-1:0] tag_tail;
  logic [TAG_SLOTS-1:0] slot_used;
  logic [TAG_SLOTS-1:0] slot_live;
  logic [TAG_SLOTS-1:0] slot_packet;
  logic [TAG_SLOTS-1:0][1:0] slot_mod;

  logic pop;

  assign pop = advance & in_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_head <= '0;
      tag_tail <= '0;
      slot_used <= '0;
      slot_live <= '0;
    end else begin
      if (tag_push) begin
        tag_tail <= tag_tail + 1'b1;
        slot_used[tag_tail] <= 1'b1;
        slot_live[tag_tail] <= tag_valid;
      end
      if (pop) begin
        tag_head <= tag_head + 1'b1;
        slot_used[tag_head] <= 1'b0;
        slot_live[tag_head] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tag_push) begin
      slot_packet[tag_tail] <= tag_packet;
      slot_mod[tag_tail] <= tag_mod;
    end
  end

  // writer
  logic       start;
  logic       writing;
  logic [7:0] write_word;
  logic [7:0] write_address;
  logic [1:0] write_buffer;
  logic       write_packet;
  logic [1:0] write_mod;
  logic       handoff;
  logic       lane;

  assign start = pop & slot_live[tag_head];
  assign write_address = start ? 8'd0 : write_word;
  assign handoff = advance & writing & (write_word == 8'(BLOCK_PAIRS - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      writing <= 1'b0;
      write_word <= 8'd0;
      write_buffer <= 2'd0;
      lane <= 1'b0;
    end else begin
      if (start) begin
        writing <= 1'b1;
        write_word <= 8'd1;
      end else if (advance & writing) begin
        write_word <= write_word + 1'b1;
      end
      if (handoff) begin
        writing <= 1'b0;
        write_buffer <= (write_buffer == 2'(BUFFERS - 1)) ? 2'd0 : write_buffer + 1'b1;
        lane <= ~lane;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      write_packet <= slot_packet[tag_head];
      write_mod <= slot_mod[tag_head];
    end
  end

  // engines
  logic [1:0]      waiting;
  logic [1:0][1:0] waiting_buffer;
  logic [1:0]      reading;
  logic [1:0][1:0] reading_buffer;

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= '0;
      reading <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (block_done[e]) begin
          reading[e] <= 1'b0;
        end
        if (block_take[e]) begin
          waiting[e] <= 1'b0;
          reading[e] <= 1'b1;
        end
        if (handoff && lane == e[0]) begin
          waiting[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (block_take[e]) begin
        reading_buffer[e] <= waiting_buffer[e];
      end
      if (handoff && lane == e[0]) begin
        waiting_buffer[e] <= write_buffer;
        block_packet[e] <= write_packet;
        block_mod[e] <= write_mod;
      end
    end
  end

  assign block_ready = waiting;

  // ownership
  owner_t [BUFFERS-1:0] owner;
  logic   [BUFFERS-1:0] release_now;

  for (genvar b = 0; b < BUFFERS; b++) begin : g_owner
    assign release_now[b] = (block_done[0] & reading[0] & (reading_buffer[0] == 2'(b)))
                          | (block_done[1] & reading[1] & (reading_buffer[1] == 2'(b)));

    always_ff @(posedge clk) begin
      if (rst) begin
        owner[b] <= FREE;
      end else if (start && write_buffer == 2'(b)) begin
        owner[b] <= WRITER;
      end else if (handoff && write_buffer == 2'(b)) begin
        owner[b] <= lane ? ENGINE1 : ENGINE0;
      end else if (release_now[b]) begin
        owner[b] <= FREE;
      end
    end
  end

  // Engines that keep to 512 cycles a block free each buffer before the
  // writer comes round to it again.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!start || owner[write_buffer] == FREE || release_now[write_buffer]);
      assert (!handoff || !waiting[lane] || block_take[lane]);
      assert (!tag_push || !slot_used[tag_tail] || (pop && tag_head == tag_tail));
      assert (!pop || slot_used[tag_head]);
    end
  end

  assign idle = !(|slot_live)
              && owner[0] == FREE
              && owner[1] == FREE
              && owner[2] == FREE;

  // buffer ports
  logic [BUFFERS-1:0][63:0] buffer_data;

  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
    logic writer_here;
    logic reader0_here;
    logic reader1_here;

    assign writer_here = (start | writing) & (write_buffer == 2'(b));
    assign reader0_here = reading[0] & (reading_buffer[0] == 2'(b));
    assign reader1_here = reading[1] & (reading_buffer[1] == 2'(b));

    fde_ram_1p u_ram (
      .clk(clk),
      .enable(writer_here ? advance : (reader0_here & read_enable[0]) | (reader1_here & read_enable[1])),
      .write(writer_here),
      .address(writer_here ? write_address : reader1_here ? read_word[1] : read_word[0]),
      .write_data({(64 - PAIR_BITS)'(0), in_high, in_low}),
      .read_data(buffer_data[b])
    );
  end

  // read data follows the buffer that each read went to
  for (genvar e = 0; e < 2; e++) begin : g_engine_read
    logic [BUFFER_READ_LATENCY-1:0][1:0] select;

    always_ff @(posedge clk) begin
      select <= {select[BUFFER_READ_LATENCY-2:0], reading_buffer[e]};
    end

    assign read_data[e] = buffer_data[select[BUFFER_READ_LATENCY-1]][PAIR_BITS-1:0];
  end

endmodule

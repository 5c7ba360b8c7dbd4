// Router end of the configuration link: credits both ways, a 4-word egress buffer, reply checks
module ifu_tb_link (
  output logic        fab_in_valid,
  output logic [31:0] fab_in_data,
  input  logic        fab_in_credit,
  input  logic        fab_out_valid,
  input  logic [31:0] fab_out_data,
  output logic        fab_out_credit,
  input  logic        fab_link_rst_n
);
  import ifu_tb_pkg::*;

  localparam int DEPTH = 4;

  typedef struct {
    logic [31:0] word;
    bit          read;
    logic [31:0] reply;
    logic [31:0] data;
    logic [31:0] mask;
    bit          poll;
  } word_t;

  word_t       sending [$];
  word_t       replies [$];
  logic [31:0] buffer [$];

  int          credits;
  bit          up;
  int          drain_mode;
  int          drain_interval;
  bit          hold_buses;
  longint      last_drain;
  bit          data_next;
  bit          poll_done;
  logic [31:0] poll_value;
  longint      words_sent;
  longint      credits_back;

  initial begin
    sending.delete();
    replies.delete();
    buffer.delete();
    credits = DEPTH;
    up = 0;
    drain_mode = EGRESS_DRAIN;
    drain_interval = 1;
    last_drain = 0;
    data_next = 0;
    poll_done = 0;
    poll_value = 0;
    words_sent = 0;
    credits_back = 0;
    fab_in_valid = 0;
    fab_in_data = 0;
    fab_out_credit = 0;
  end

  // script interface

  function automatic void send_word(logic [31:0] word);
    word_t item;
    item.word = word;
    item.read = 0;
    item.reply = 0;
    item.data = 0;
    item.mask = 0;
    item.poll = 0;
    sending.push_back(item);
  endfunction

  function automatic void write(logic [31:0] request, logic [31:0] data);
    send_word(request);
    send_word(data);
  endfunction

  function automatic void write_register(int address, logic [31:0] data);
    write(header(1, 0, address), data);
  endfunction

  function automatic void read(logic [31:0] request, logic [31:0] reply, logic [31:0] data, logic [31:0] mask, bit poll);
    word_t item;
    item.word = request;
    item.read = 1;
    item.reply = reply;
    item.data = data;
    item.mask = mask;
    item.poll = poll;
    poll_done = 0;
    sending.push_back(item);
  endfunction

  function automatic bit quiet();
    return up && sending.size() == 0 && replies.size() == 0 && buffer.size() == 0;
  endfunction

  function automatic bit sent();
    return sending.size() == 0;
  endfunction

  // words not yet sent and replies still owed are lost with the link
  function automatic void link_reset();
    credits = DEPTH;
    sending.delete();
    replies.delete();
    buffer.delete();
    data_next = 0;
  endfunction

  function automatic void take_reply(logic [31:0] word);
    if (!data_next) begin
      if (replies.size() == 0) begin
        fail($sformatf("reply word %08h with no read outstanding", word));
      end else if (word != replies[0].reply) begin
        fail($sformatf("reply header %08h, expected %08h", word, replies[0].reply));
      end
      data_next = 1;
    end else begin
      data_next = 0;
      if (replies.size() > 0) begin
        word_t item;
        item = replies.pop_front();
        if (item.poll) begin
          poll_done = 1;
          poll_value = word;
        end else if ((word & item.mask) != (item.data & item.mask)) begin
          fail($sformatf("read %08h returned %08h, expected %08h under mask %08h", item.word, word, item.data,
                         item.mask));
        end
      end
    end
  endfunction

  function automatic void step();
    longint at;
    bit was_up;
    at = cycle;
    was_up = up;
    up = reset_known && at >= reset_low + 2 && fab_link_rst_n;
    if (!up) begin
      if (was_up) link_reset();
      fab_in_valid = 0;
      fab_in_data = 32'(random64());
      fab_out_credit = 0;
      return;
    end

    if (fab_in_credit) begin
      credits++;
      credits_back++;
      if (credits > DEPTH) begin
        fail("more ingress credits returned than words sent");
        credits = DEPTH;
      end
    end

    // the router frees one word a cycle at most, and only words received before this cycle
    fab_out_credit = 0;
    if (buffer.size() > 0 && (drain_mode == EGRESS_DRAIN || (drain_mode == EGRESS_SLOW && at - last_drain >= drain_interval))) begin
      take_reply(buffer.pop_front());
      fab_out_credit = 1;
      last_drain = at;
    end
    if (fab_out_valid) begin
      if (buffer.size() >= DEPTH) begin
        fail("egress word sent into a full router buffer");
      end else begin
        buffer.push_back(fab_out_data);
      end
    end

    if (sending.size() > 0 && credits > 0) begin
      word_t item;
      item = sending.pop_front();
      fab_in_valid = 1;
      fab_in_data = item.word;
      credits--;
      words_sent++;
      if (item.read) replies.push_back(item);
    end else begin
      fab_in_valid = 0;
      if (!hold_buses) fab_in_data = 32'(random64());
    end
  endfunction

endmodule

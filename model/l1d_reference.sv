package l1d_reference;

  localparam int WAYS = 8;
  localparam int SETS = 128;
  localparam int QUADRANTS = 4;
  localparam int WALK_CYCLES = 128;
  localparam int COUNT_LIMIT = 65535;

  // register offsets
  localparam bit [11:0] WAY_DISABLE = 12'h000;
  localparam bit [11:0] STATUS = 12'h004;
  localparam bit [11:0] ARRAY_SELECT = 12'h010;
  localparam bit [11:0] ARRAY_DATA_LO = 12'h014;
  localparam bit [11:0] ARRAY_DATA_HI = 12'h018;
  localparam bit [11:0] ARRAY_COMMAND = 12'h01C;
  localparam bit [11:0] PARITY_COUNT0 = 12'h020;
  localparam bit [11:0] PARITY_CLEAR = 12'h030;
  localparam bit [31:0] ARRAY_SELECT_FIELDS = 32'h0001_777F;

  typedef enum int {
    REGISTER_UNMAPPED,
    REGISTER_FABRIC,
    REGISTER_FABRIC_READ_ONLY,
    REGISTER_CORE_READ_ONLY,
    REGISTER_CORE_WRITE_ONLY
  } register_kind_t;

  typedef struct {
    int         number;
    bit [37:0]  address;
    bit [255:0] data;
    bit [31:0]  enables;
    int         accepted;
    int         presented;
    int         written;
    int         way;
  } store_record;

  typedef struct {
    int         port;
    bit [42:0]  address;
    bit [2:0]   size;
    int         cycle;
    bit         replay_required;
    bit         replay_allowed;
    string      replay_reason;
    int         store_sequence;
    bit         hit_certain;
    bit         hit_expected;
    bit         hit_possible;
    int         way;
    bit [255:0] data;
    bit [31:0]  data_known;
    bit [3:0]   parity_quadrants;
    bit         unchecked;
  } load_record;

  function automatic bit [6:0] set_of(bit [42:0] address);
    return address[12:6];
  endfunction

  function automatic bit [29:0] tag_of(bit [42:0] address);
    return address[42:13];
  endfunction

  function automatic bit [7:0] banks_of(bit [42:0] address, bit [2:0] size);
    bit [7:0] banks;
    banks = 8'h00;
    case (size)
      3'd4: banks = 8'h03 << {address[5:4], 1'b0};
      3'd5: banks = 8'h0F << {address[5], 2'b00};
      default: banks = 8'h01 << address[5:3];
    endcase
    return banks;
  endfunction

  function automatic bit [31:0] make_entry(bit [29:0] tag, bit valid);
    return {^{valid, tag}, valid, tag};
  endfunction

  function automatic register_kind_t register_kind(bit [11:0] address);
    case (address)
      WAY_DISABLE, ARRAY_SELECT, ARRAY_DATA_LO, ARRAY_DATA_HI: return REGISTER_FABRIC;
      STATUS: return REGISTER_FABRIC_READ_ONLY;
      12'h020, 12'h024, 12'h028, 12'h02C: return REGISTER_CORE_READ_ONLY;
      ARRAY_COMMAND, PARITY_CLEAR: return REGISTER_CORE_WRITE_ONLY;
      default: return REGISTER_UNMAPPED;
    endcase
  endfunction

  class reference_model;

    // memory image of the l2
    bit [511:0] l2_image [bit [36:0]];

    // arrays as the cache holds them
    bit [511:0] data_array [WAYS][SETS];
    bit [7:0]   data_known [WAYS][SETS];
    bit [63:0]  tag_row [QUADRANTS][2][SETS];
    bit [1:0]   tag_loose [QUADRANTS][2][SETS];
    bit [2:0]   round_robin [SETS];

    // way disable, fabric and core views
    bit [7:0] way_disable;
    bit [7:0] way_disable_next;
    bit       walk_expected;

    // fabric registers
    bit [7:0]  register_way_disable;
    bit [31:0] register_array_select;
    bit [63:0] register_array_data;

    // open fill
    bit        fill_open;
    bit [36:0] fill_line;
    int        fill_way;
    int        fill_presented;
    bit        last_fill_poisoned;
    bit        reset_poison;
    bit        fill_dropped;
    bit [6:0]  fill_dropped_set;

    // stores outstanding and recently written
    store_record stores [$];
    store_record written [$];
    int          store_count;

    // parity error counts, lower bound and uncertain part
    int parity_sure [QUADRANTS];
    int parity_maybe [QUADRANTS];

    // recent data writes, for a reset that may cut them short
    int recent_way [$];
    int recent_set [$];
    int recent_banks [$];
    int recent_cycle [$];

    function new();
      for (int way = 0; way < WAYS; way++)
        for (int set = 0; set < SETS; set++) begin
          data_array[way][set] = '0;
          data_known[way][set] = 8'h00;
        end
      register_way_disable = 8'h00;
      way_disable = 8'h00;
      register_array_select = '0;
      register_array_data = '0;
      store_count = 0;
      clear_core();
    endfunction

    // core domain state after a reset or walk
    function void clear_tags();
      for (int quadrant = 0; quadrant < QUADRANTS; quadrant++)
        for (int copy = 0; copy < 2; copy++)
          for (int set = 0; set < SETS; set++) begin
            tag_row[quadrant][copy][set] = '0;
            tag_loose[quadrant][copy][set] = 2'b00;
          end
    endfunction

    function void clear_core();
      clear_tags();
      for (int set = 0; set < SETS; set++)
        round_robin[set] = 3'd0;
      fill_open = 0;
      fill_way = -1;
      last_fill_poisoned = 0;
      reset_poison = 1;
      fill_dropped = 0;
      fill_dropped_set = '0;
      stores.delete();
      written.delete();
      for (int quadrant = 0; quadrant < QUADRANTS; quadrant++) begin
        parity_sure[quadrant] = 0;
        parity_maybe[quadrant] = 0;
      end
      way_disable_next = register_way_disable;
      walk_expected = 1;
    endfunction

    // l2 image
    function bit [511:0] initial_line(bit [36:0] line);
      bit [63:0] state;
      bit [511:0] value;
      state = {27'h0, line} ^ 64'h9E37_79B9_7F4A_7C15;
      for (int word = 0; word < 8; word++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 7);
        state = state ^ (state << 17);
        value[64*word +: 64] = state;
      end
      return value;
    endfunction

    function bit [511:0] l2_line(bit [36:0] line);
      if (l2_image.exists(line))
        return l2_image[line];
      return initial_line(line);
    endfunction

    // memory as of the last accepted store, for data generation
    function bit [255:0] current_half(bit [37:0] address);
      bit [255:0] value;
      bit [511:0] line;
      line = l2_line(address[37:1]);
      value = line[256*address[0] +: 256];
      foreach (stores[index])
        if (stores[index].address == address)
          for (int byte_index = 0; byte_index < 32; byte_index++)
            if (stores[index].enables[byte_index])
              value[8*byte_index +: 8] = stores[index].data[8*byte_index +: 8];
      return value;
    endfunction

    // tag entries
    function bit [31:0] entry(int way, int copy, int set);
      return tag_row[way / 2][copy][set][32*(way % 2) +: 32];
    endfunction

    function int victim(int set);
      for (int step = 0; step < WAYS; step++) begin
        int way;
        way = (int'(round_robin[set]) + step) % WAYS;
        if (!way_disable[way])
          return way;
      end
      return -1;
    endfunction

    // lookup on one tag copy, ways in the mask skipped
    function int lookup(int copy, int set, bit [29:0] tag, bit [7:0] disabled, output bit [3:0] parity);
      int hit_way;
      hit_way = -1;
      parity = 4'h0;
      for (int way = 0; way < WAYS; way++) begin
        bit [31:0] field;
        field = entry(way, copy, set);
        if (disabled[way])
          continue;
        if (^field)
          parity[way / 2] = 1'b1;
        else if (field[30] && field[29:0] == tag)
          hit_way = way;
      end
      return hit_way;
    endfunction

    function void note_write(int way, int set, bit [7:0] banks, int cycle);
      recent_way.push_back(way);
      recent_set.push_back(set);
      recent_banks.push_back(banks);
      recent_cycle.push_back(cycle);
      while (recent_cycle.size() > 0 && recent_cycle[0] < cycle - 8) begin
        void'(recent_way.pop_front());
        void'(recent_set.pop_front());
        void'(recent_banks.pop_front());
        void'(recent_cycle.pop_front());
      end
    endfunction

    // load at its presentation cycle, before that edge's reload beat and store
    function load_record load_presented(int port, bit [42:0] address, bit [2:0] size,
                                         bit other_valid, bit [42:0] other_address, bit [2:0] other_size,
                                         bit beat_accepted, bit store_accepted, bit [37:0] store_address,
                                         int cycle);
      load_record record;
      bit [3:0] parity;
      bit [3:0] parity_new;
      int set;
      int bytes;
      int hit_way;
      int possible_way;

      set = set_of(address);
      record.port = port;
      record.address = address;
      record.size = size;
      record.cycle = cycle;
      record.replay_required = 0;
      record.replay_allowed = fill_dropped && fill_dropped_set == set;
      record.replay_reason = "";
      record.store_sequence = stores.size() > 0 ? stores[$].number : -1;
      record.unchecked = 0;

      // replays the rules demand
      if (beat_accepted) begin
        record.replay_required = 1;
        record.replay_reason = "slot taken by a reload beat";
      end
      else if (fill_open && fill_line[6:0] == set) begin
        record.replay_required = 1;
        record.replay_reason = "set of the open fill";
      end
      else if (port == 1 && other_valid && set_of(other_address) != set &&
               (banks_of(address, size) & banks_of(other_address, other_size)) != 8'h00) begin
        record.replay_required = 1;
        record.replay_reason = "bank conflict with port 0";
      end
      else if (store_accepted && store_address[7:0] == address[12:5]) begin
        record.replay_required = 1;
        record.replay_reason = "store to the same set and half accepted in the same cycle";
      end

      // hit and data
      hit_way = lookup(port, set, tag_of(address), way_disable, parity);
      record.parity_quadrants = parity;
      record.way = hit_way;
      record.hit_expected = hit_way >= 0;
      record.hit_possible = record.hit_expected;
      record.hit_certain = !walk_expected || way_disable_next == way_disable;
      if (walk_expected && way_disable_next != way_disable) begin
        possible_way = lookup(port, set, tag_of(address), way_disable & way_disable_next, parity_new);
        record.parity_quadrants = parity | parity_new;
        if (possible_way >= 0) begin
          record.hit_possible = 1;
          record.way = possible_way;
        end
      end

      bytes = 1 << size;
      record.data = '0;
      record.data_known = '0;
      if (record.way >= 0)
        for (int index = 0; index < bytes; index++) begin
          int offset;
          offset = int'(address[5:0]) + index;
          record.data[8*index +: 8] = data_array[record.way][set][8*offset +: 8];
          record.data_known[index] = data_known[record.way][set][offset / 8];
        end
      return record;
    endfunction

    // store accepted at the end of cycle
    function void store_accepted(bit [37:0] address, bit [255:0] data, bit [31:0] enables, int cycle);
      store_record record;
      bit [3:0] parity0;
      bit [3:0] parity1;
      int way0;
      int way1;
      int set;
      bit [7:0] banks;

      set = address[7:1];
      way0 = lookup(0, set, address[37:8], way_disable, parity0);
      way1 = lookup(1, set, address[37:8], way_disable, parity1);
      record.number = store_count;
      record.address = address;
      record.data = data;
      record.enables = enables;
      record.accepted = cycle;
      record.presented = -1;
      record.written = -1;
      record.way = way0 >= 0 ? way0 : way1;
      store_count++;

      if (fill_open && record.way == fill_way && fill_line[6:0] == set)
        record.way = -1;
      if (record.way >= 0) begin
        for (int byte_index = 0; byte_index < 32; byte_index++)
          if (enables[byte_index])
            data_array[record.way][set][256*address[0] + 8*byte_index +: 8] = data[8*byte_index +: 8];
        banks = 8'h0F << {address[0], 2'b00};
        if (walk_expected)
          data_known[record.way][set] &= ~banks;
      end

      // the lookup reads both copies
      for (int quadrant = 0; quadrant < QUADRANTS; quadrant++)
        if (parity0[quadrant] || parity1[quadrant]) begin
          if (walk_expected)
            parity_maybe[quadrant]++;
          else
            parity_sure[quadrant]++;
        end
      stores.push_back(record);
    endfunction

    // write-through beat presented at the end of cycle
    function void beat_presented(int cycle);
      if (stores.size() > 0 && stores[0].presented < 0)
        stores[0].presented = cycle;
    endfunction

    // write-through beat accepted by the l2: returns an empty string when it is expected
    function string beat_accepted(bit [37:0] address, bit [255:0] data, bit [31:0] enables, int cycle);
      bit [255:0] merged_data;
      bit [31:0]  merged_enables;
      bit [255:0] byte_mask;
      bit [511:0] line;
      int last;
      int presented;

      if (stores.size() == 0)
        return $sformatf("write-through beat %h with no store outstanding", address);
      if (stores[0].address != address)
        return $sformatf("write-through beat %h out of order, oldest store is %h (store %0d)",
                         address, stores[0].address, stores[0].number);

      merged_data = '0;
      merged_enables = '0;
      last = -1;
      for (int index = 0; index < stores.size() && stores[index].address == address; index++) begin
        for (int byte_index = 0; byte_index < 32; byte_index++)
          if (stores[index].enables[byte_index])
            merged_data[8*byte_index +: 8] = stores[index].data[8*byte_index +: 8];
        merged_enables |= stores[index].enables;
        for (int byte_index = 0; byte_index < 32; byte_index++)
          byte_mask[8*byte_index +: 8] = {8{merged_enables[byte_index]}};
        if (merged_enables == enables && (merged_data & byte_mask) == (data & byte_mask)) begin
          last = index;
          break;
        end
      end
      if (last < 0)
        return $sformatf("write-through beat %h enables %h data %h matches no merge of stores from %0d (enables %h data %h)",
                         address, enables, data, stores[0].number, stores[0].enables, stores[0].data);

      line = l2_line(address[37:1]);
      for (int byte_index = 0; byte_index < 32; byte_index++)
        if (enables[byte_index])
          line[256*address[0] + 8*byte_index +: 8] = data[8*byte_index +: 8];
      l2_image[address[37:1]] = line;

      presented = stores[0].presented;
      for (int index = 0; index <= last; index++) begin
        store_record record;
        record = stores.pop_front();
        record.presented = presented;
        record.written = cycle;
        written.push_back(record);
      end
      while (written.size() > 0 && written[0].written < cycle - 4000)
        void'(written.pop_front());
      return "";
    endfunction

    // whether store sequence may still wait for its slot in the given slot cycle
    function bit store_may_be_unslotted(int number, int slot, int now);
      if (number < 0)
        return 0;
      foreach (stores[index])
        if (stores[index].number == number)
          return stores[index].presented < 0 || stores[index].presented >= slot + 1;
      foreach (written[index])
        if (written[index].number == number)
          return written[index].presented < 0 || written[index].presented >= slot + 1;
      return 0;
    endfunction

    // first reload beat accepted at the end of cycle
    function void first_beat(bit [37:0] address, bit [255:0] data, int presented, int cycle);
      int set;
      if (fill_open)
        return;
      set = address[7:1];
      fill_way = victim(set);

      // with every way disabled nothing is written, but the set may still be held as if open
      if (fill_way < 0) begin
        fill_dropped = 1;
        fill_dropped_set = set;
        return;
      end
      fill_open = 1;
      fill_line = address[37:1];
      fill_presented = presented;
      data_array[fill_way][set][256*address[0] +: 256] = data;
      data_known[fill_way][set] |= 8'h0F << {address[0], 2'b00};
      note_write(fill_way, set, 8'h0F << {address[0], 2'b00}, cycle);
    endfunction

    function bit fill_poisoned(int cycle);
      foreach (stores[index])
        if (stores[index].address[37:1] == fill_line && stores[index].accepted < cycle)
          return 1;
      foreach (written[index])
        if (written[index].address[37:1] == fill_line && written[index].accepted < cycle &&
            written[index].written >= fill_presented)
          return 1;
      return 0;
    endfunction

    // last reload beat accepted at the end of cycle
    function void last_beat(bit [37:0] address, bit [255:0] data, int cycle);
      int set;
      bit poison;
      bit [29:0] tag;

      // a kept last beat clears the poison set by a core reset, also with every way disabled
      if (fill_open || fill_dropped) begin
        poison = reset_poison;
        reset_poison = 0;
      end
      fill_dropped = 0;
      if (!fill_open)
        return;
      set = fill_line[6:0];
      tag = fill_line[36:7];
      poison |= fill_poisoned(cycle);
      last_fill_poisoned = poison;
      data_array[fill_way][set][256*address[0] +: 256] = data;
      data_known[fill_way][set] |= 8'h0F << {address[0], 2'b00};
      note_write(fill_way, set, 8'h0F << {address[0], 2'b00}, cycle);

      // every quadrant rewrites its row from copy 0
      for (int quadrant = 0; quadrant < QUADRANTS; quadrant++) begin
        bit [63:0] row;
        bit [1:0] loose;
        row = tag_row[quadrant][0][set];
        loose = tag_loose[quadrant][0][set];
        for (int half = 0; half < 2; half++) begin
          bit [31:0] field;
          field = row[32*half +: 32];
          if (2 * quadrant + half == fill_way) begin
            row[32*half +: 32] = make_entry(tag, !poison);
            loose[half] = 0;
          end
          else if (field[30] && field[29:0] == tag) begin
            row[32*half +: 32] = make_entry(field[29:0], 0);
            loose[half] = 1;
          end
        end
        for (int copy = 0; copy < 2; copy++) begin
          tag_row[quadrant][copy][set] = row;
          tag_loose[quadrant][copy][set] = loose;
        end
      end
      round_robin[set] = 3'(fill_way + 1);
      fill_open = 0;
    endfunction

    // whether a line is valid in an enabled way, on copy 0
    function int resident_way(bit [36:0] line);
      bit [3:0] parity;
      return lookup(0, line[6:0], line[36:7], way_disable, parity);
    endfunction

    // resets and the walk
    function void core_reset(int cycle);
      foreach (stores[index])
        if (stores[index].way >= 0)
          data_known[stores[index].way][stores[index].address[7:1]] &= ~(8'h0F << {stores[index].address[0], 2'b00});
      foreach (recent_cycle[index])
        if (recent_cycle[index] >= cycle - 6)
          data_known[recent_way[index]][recent_set[index]] &= ~8'(recent_banks[index]);
      clear_core();
    endfunction

    function void fabric_reset(bit both);
      register_array_select = '0;
      register_array_data = '0;
      if (both) begin
        register_way_disable = 8'h00;
        if (way_disable != 8'h00) begin
          way_disable_next = 8'h00;
          walk_expected = 1;
        end
      end
    endfunction

    function void way_disable_written(bit [7:0] value);
      if (value != register_way_disable || value != way_disable_next) begin
        way_disable_next = value;
        walk_expected = 1;
        foreach (stores[index])
          if (stores[index].way >= 0)
            data_known[stores[index].way][stores[index].address[7:1]] &= ~(8'h0F << {stores[index].address[0], 2'b00});
      end
      register_way_disable = value;
    endfunction

    function void walk_finished();
      clear_tags();
      way_disable = way_disable_next;
      walk_expected = 0;
    endfunction

    // parity events per quadrant in one slot
    function void parity_slot(bit [3:0] sure, bit [3:0] maybe);
      for (int quadrant = 0; quadrant < QUADRANTS; quadrant++)
        if (sure[quadrant])
          parity_sure[quadrant]++;
        else if (maybe[quadrant])
          parity_maybe[quadrant]++;
    endfunction

    function void parity_cleared(bit [3:0] quadrants);
      for (int quadrant = 0; quadrant < QUADRANTS; quadrant++)
        if (quadrants[quadrant]) begin
          parity_sure[quadrant] = 0;
          parity_maybe[quadrant] = 0;
        end
    endfunction

    function bit parity_count_ok(int quadrant, int value);
      int low;
      int high;
      low = parity_sure[quadrant] > COUNT_LIMIT ? COUNT_LIMIT : parity_sure[quadrant];
      high = parity_sure[quadrant] + parity_maybe[quadrant];
      high = high > COUNT_LIMIT ? COUNT_LIMIT : high;
      return value >= low && value <= high;
    endfunction

    // direct array access
    function bit [63:0] array_word(bit [31:0] select, output bit known);
      int set;
      set = select[6:0];
      known = 1;
      if (select[16]) begin
        bit [1:0] loose;
        loose = tag_loose[select[14:13]][select[12]][set];
        known = loose == 2'b00;
        return tag_row[select[14:13]][select[12]][set];
      end
      known = data_known[select[14:12]][set][select[10:8]];
      return data_array[select[14:12]][set][64*select[10:8] +: 64];
    endfunction

    function bit [1:0] array_loose(bit [31:0] select);
      if (!select[16])
        return 2'b00;
      return tag_loose[select[14:13]][select[12]][select[6:0]];
    endfunction

    // a tag word read back where an entry was invalidated in place, so its tag is free
    function bit tag_word_matches(bit [63:0] expected, bit [1:0] loose, bit [63:0] value);
      for (int half = 0; half < 2; half++) begin
        bit [31:0] field;
        field = value[32*half +: 32];
        if (loose[half]) begin
          if (field[30] || ^field)
            return 0;
        end
        else if (field != expected[32*half +: 32])
          return 0;
      end
      return 1;
    endfunction

    function void array_write(bit [31:0] select, bit [63:0] value, int cycle);
      int set;
      set = select[6:0];
      if (select[16]) begin
        tag_row[select[14:13]][select[12]][set] = value;
        tag_loose[select[14:13]][select[12]][set] = 2'b00;
      end
      else begin
        data_array[select[14:12]][set][64*select[10:8] +: 64] = value;
        data_known[select[14:12]][set][select[10:8]] = 1;
        note_write(select[14:12], set, 8'h01 << select[10:8], cycle);
      end
    endfunction

  endclass

endpackage

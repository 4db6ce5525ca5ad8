// Register map, reset values and host protocol tests

  // Register map
  typedef enum {FIELD_PLAIN, FIELD_TAP, FIELD_CAPTURE_COUNT, FIELD_ACTION, FIELD_READ_ONLY} field_kind_e;

  typedef struct {
    logic [15:0] address;
    string       name;
    field_kind_e kind;
    logic [31:0] mask;        // bits that hold a value
    logic [31:0] reset;
    bit          reset_known;
  } register_entry_t;

  register_entry_t register_map [$];

  function automatic void map_register(input logic [15:0] address, input string name, input field_kind_e kind,
                                       input logic [31:0] mask, input logic [31:0] reset, input bit reset_known);
    register_entry_t entry;
    entry.address     = address;
    entry.name        = name;
    entry.kind        = kind;
    entry.mask        = mask;
    entry.reset       = reset;
    entry.reset_known = reset_known;
    register_map.push_back(entry);
  endfunction

  // Status registers have no fixed reset value. Counters start from zero, and the snapshots
  // that hold more than counters are left to the tests that know the traffic.
  function automatic void build_register_map();
    register_map.delete();

    // identity and host link
    map_register(16'h0000, "ID",          FIELD_READ_ONLY, '1, 32'h4B4E424C, 1);
    map_register(16'h0001, "VERSION",     FIELD_READ_ONLY, '1, 32'h00010001, 1);
    map_register(16'h0002, "CFG_STATUS",  FIELD_READ_ONLY, 32'h8000_0007, 32'h8000_0007, 1);
    map_register(16'h0003, "HOST_ERRORS", FIELD_READ_ONLY, '1, 0, 1);
    map_register(16'h0004, "SCRATCH",     FIELD_PLAIN, '1, 0, 1);

    // core configuration
    map_register(16'h0010, "G0_0", FIELD_TAP, 32'h3FFFF, 32'd26152, 1);
    map_register(16'h0011, "G0_1", FIELD_TAP, 32'h3FFFF, 32'd15862, 1);
    map_register(16'h0012, "G0_2", FIELD_TAP, 32'h3FFFF, 32'd3539, 1);
    map_register(16'h0013, "G0_3", FIELD_TAP, 32'h3FFFF, 32'd291, 1);
    map_register(16'h0014, "G1_1", FIELD_TAP, 32'h3FFFF, 32'd15927, 1);
    map_register(16'h0015, "G1_2", FIELD_TAP, 32'h3FFFF, 32'd7108, 1);
    map_register(16'h0016, "G1_3", FIELD_TAP, 32'h3FFFF, 32'd875, 1);
    map_register(16'h0017, "G2_1", FIELD_TAP, 32'h3FFFF, 32'd0, 1);
    map_register(16'h0018, "G2_2", FIELD_TAP, 32'h3FFFF, 32'd10977, 1);
    map_register(16'h0019, "G2_3", FIELD_TAP, 32'h3FFFF, 32'd2403, 1);
    map_register(16'h001A, "THRESH",      FIELD_PLAIN, 32'hFFFF, 32'd80, 1);
    map_register(16'h001B, "NYMIN",       FIELD_PLAIN, 32'hFFFF, 32'h2000, 1);
    map_register(16'h001C, "RANK_WEIGHT", FIELD_PLAIN, 32'hFF, 32'd192, 1);
    map_register(16'h001D, "PROFILE_FORMAT", FIELD_PLAIN, 32'h1, 32'h1, 1);

    // mem, sensor and Ethernet configuration
    map_register(16'h0020, "MEM_MODE",          FIELD_PLAIN, 32'h3, 0, 1);
    map_register(16'h0021, "MEM_CAPTURE_COUNT", FIELD_CAPTURE_COUNT, 32'h1FF, 32'd409, 1);
    map_register(16'h0022, "MEM_CONTROL",       FIELD_PLAIN, 32'h3, 32'h2, 1);
    map_register(16'h0028, "SENSOR_CONTROL",    FIELD_PLAIN, 32'h1, 32'h1, 1);
    map_register(16'h0030, "MAC_SRC_HIGH",      FIELD_PLAIN, 32'hFFFF, 32'h024B, 1);
    map_register(16'h0031, "MAC_SRC_LOW",       FIELD_PLAIN, '1, 32'h50000001, 1);
    map_register(16'h0032, "MAC_DST_HIGH",      FIELD_PLAIN, 32'hFFFF, 32'hFFFF, 1);
    map_register(16'h0033, "MAC_DST_LOW",       FIELD_PLAIN, '1, 32'hFFFFFFFF, 1);
    map_register(16'h0034, "IP_SRC",            FIELD_PLAIN, '1, 32'hC0A8010A, 1);
    map_register(16'h0035, "IP_DST",            FIELD_PLAIN, '1, 32'hC0A80101, 1);
    map_register(16'h0036, "ETH_PORTS",         FIELD_PLAIN, '1, 32'h138D138D, 1);
    map_register(16'h0037, "ETH_CONTROL",       FIELD_PLAIN, 32'h1, 32'h1, 1);

    // status
    map_register(16'h0100, "CORE_FRAMES_IN",         FIELD_READ_ONLY, '1, 0, 1);
    map_register(16'h0101, "CORE_FRAMES_ABORTED",    FIELD_READ_ONLY, 32'hFFFF, 0, 1);
    map_register(16'h0102, "CORE_PROFILES_OUT",      FIELD_READ_ONLY, '1, 0, 1);
    map_register(16'h0103, "CORE_PROFILES_DROPPED",  FIELD_READ_ONLY, 32'hFFFF, 0, 1);
    map_register(16'h0104, "PROFILE_BUFFER_DROPPED", FIELD_READ_ONLY, 32'hFFFF, 0, 1);
    map_register(16'h0105, "CORE_STATE",             FIELD_READ_ONLY, 32'h1, 0, 1);
    map_register(16'h0110, "MEM_STATE",              FIELD_READ_ONLY, 32'h01FF_0F37, 0, 0);
    map_register(16'h0111, "MEM_FRAMES_COMMITTED",   FIELD_READ_ONLY, '1, 0, 1);
    map_register(16'h0112, "MEM_FRAMES_DROPPED",     FIELD_READ_ONLY, 32'hFFFF, 0, 1);
    map_register(16'h0113, "MEM_GAPS",               FIELD_READ_ONLY, 32'hFFFF, 0, 1);
    map_register(16'h0114, "MEM_LINK_LOSSES",        FIELD_READ_ONLY, 32'hFFFF, 0, 1);
    map_register(16'h0120, "SENSOR_STATE",           FIELD_READ_ONLY, 32'h1, 0, 0);
    map_register(16'h0121, "SENSOR_DECODE_ERRORS",   FIELD_READ_ONLY, 32'hFFFF, 0, 0);
    map_register(16'h0122, "SENSOR_TRAINING_ERRORS", FIELD_READ_ONLY, 32'hFFFF, 0, 0);
    map_register(16'h0123, "SENSOR_ALIGNMENTS",      FIELD_READ_ONLY, 32'hFFFF, 0, 0);
    map_register(16'h0124, "SENSOR_FRAMES_RECEIVED", FIELD_READ_ONLY, 32'hFFFF, 0, 1);
    map_register(16'h0125, "SENSOR_FIFO_OVERFLOWS",  FIELD_READ_ONLY, 32'hFFFF, 0, 1);
    map_register(16'h0130, "ETH_STATE",              FIELD_READ_ONLY, 32'h1, 0, 0);
    map_register(16'h0131, "ETH_PROFILES_SENT",      FIELD_READ_ONLY, '1, 0, 1);
    map_register(16'h0132, "ETH_PROFILES_DROPPED",   FIELD_READ_ONLY, 32'hFFFF, 0, 1);

    // trace
    map_register(16'h0200, "TRACE_CONTROL",    FIELD_ACTION, 32'h0, 0, 1);
    map_register(16'h0201, "TRACE_STATUS",     FIELD_READ_ONLY, 32'h07FF_FF1F, 0, 1);
    map_register(16'h0202, "TRACE_RECORD",     FIELD_READ_ONLY, 32'h0FFF_07FF, 0, 1);
    map_register(16'h0203, "TRACE_POST_COUNT", FIELD_PLAIN, 32'h7FF, 32'd1024, 1);
    map_register(16'h0204, "TRACE_TRIGGER",    FIELD_PLAIN, 32'hFF01, 0, 1);
    map_register(16'h0208, "TRACE_MASK_LOW",   FIELD_PLAIN, '1, 0, 1);
    map_register(16'h0209, "TRACE_MASK_HIGH",  FIELD_PLAIN, '1, 0, 1);
    map_register(16'h020A, "TRACE_VALUE_LOW",  FIELD_PLAIN, '1, 0, 1);
    map_register(16'h020B, "TRACE_VALUE_HIGH", FIELD_PLAIN, '1, 0, 1);
    map_register(16'h0210, "TRACE_INDEX",      FIELD_PLAIN, 32'h7FF, 0, 1);
    for (int w = 0; w < 8; w++)
      map_register(16'h0218 + 16'(w), $sformatf("TRACE_DATA_%0d", w), FIELD_READ_ONLY, '1, 0, 0);
  endfunction

  function automatic bit address_mapped(input logic [15:0] address);
    foreach (register_map[i]) if (register_map[i].address == address) return 1;
    return 0;
  endfunction

  // Value a register holds after a write, by the field rules of the register map
  function automatic logic [31:0] written_value(input register_entry_t entry, input logic [31:0] data);
    logic [8:0] count;
    case (entry.kind)
      FIELD_TAP:   return {{14{data[17]}}, data[17:0]};
      FIELD_CAPTURE_COUNT: begin
        count = data[8:0];
        if (count == 0) return 32'd1;
        if (count > 409) return 32'd409;
        return 32'(count);
      end
      FIELD_ACTION: return '0;
      default:     return data & entry.mask;
    endcase
  endfunction

  // Raw commands
  // A command stream is sent as one block, so the bridge sees the commands back to back, and
  // the responses are taken in order as they arrive.
  logic [7:0] stream_bytes [$];
  int         stream_commands = 0;

  function automatic void stream_clear();
    stream_bytes.delete();
    stream_commands = 0;
  endfunction

  function automatic void stream_read(input logic [15:0] address);
    stream_bytes.push_back(8'hA5);
    stream_bytes.push_back(8'h01);
    stream_bytes.push_back(address[15:8]);
    stream_bytes.push_back(address[7:0]);
    stream_commands++;
  endfunction

  function automatic void stream_write(input logic [15:0] address, input logic [31:0] data);
    stream_bytes.push_back(8'hA5);
    stream_bytes.push_back(8'h02);
    stream_bytes.push_back(address[15:8]);
    stream_bytes.push_back(address[7:0]);
    for (int b = 3; b >= 0; b--) stream_bytes.push_back(data[8 * b +: 8]);
    stream_commands++;
  endfunction

  task automatic stream_run(output logic [7:0] status [$], output logic [31:0] data [$]);
    bit         ok;
    logic [7:0] response [$];
    status.delete();
    data.delete();
    wait (!host_busy);
    host_busy = 1;
    usb.send_bytes(stream_bytes);
    for (int i = 0; i < stream_commands; i++) begin
      usb.receive_bytes(6, HOST_TIMEOUT, response, ok);
      if (!ok) begin
        fail($sformatf("%0d of %0d streamed commands answered", i, stream_commands));
        break;
      end
      if (response[0] != 8'h5A) fail($sformatf("response %0d starts with %02h", i, response[0]));
      status.push_back(response[1]);
      data.push_back({response[2], response[3], response[4], response[5]});
    end
    host_busy = 0;
    stream_clear();
  endtask

  // One command with its status byte returned rather than checked
  task automatic host_command_status(input logic [7:0] opcode, input logic [15:0] address, input logic [31:0] data,
                                     output logic [7:0] status, output logic [31:0] value);
    logic [7:0]  statuses [$];
    logic [31:0] values [$];
    stream_clear();
    if (opcode == 8'h02) stream_write(address, data);
    else                 stream_read(address);
    stream_run(statuses, values);
    status = statuses.size() > 0 ? statuses[0] : 8'hFF;
    value  = values.size() > 0 ? values[0] : '0;
  endtask

  // Planted faults
  // +plant=<name>[,<name>...] spoils one expected value of each named check, to see it fail once
  string plant = "";

  function automatic bit planted(input string name);
    string list = {",", plant, ","};
    string item = {",", name, ","};
    for (int i = 0; i + item.len() <= list.len(); i++)
      if (list.substr(i, i + item.len() - 1) == item) return 1;
    return 0;
  endfunction

  // Reset values
  // Snapshots that depend on the traffic are checked for unused bits only
  int register_errors = 0;

  task automatic register_error(input string text);
    register_errors++;
    if (register_errors <= 30) fail(text);
  endtask

  task automatic check_reset_values(input string when);
    logic [7:0]  status [$];
    logic [31:0] data [$];
    stream_clear();
    foreach (register_map[i]) stream_read(register_map[i].address);
    stream_run(status, data);
    if (data.size() != register_map.size()) return;
    foreach (register_map[i]) begin
      register_entry_t entry = register_map[i];
      logic [31:0]     expected = entry.reset;
      if (planted("reset_value") && entry.name == "RANK_WEIGHT") expected ^= 32'h1;
      if (status[i] != 8'h10)
        register_error($sformatf("%s: %s (0x%04h) read status %02h, expected 10", when, entry.name, entry.address, status[i]));
      else if (entry.reset_known && data[i] != expected)
        register_error($sformatf("%s: %s (0x%04h) reads %08h, reset value %08h", when, entry.name, entry.address,
                                 data[i], expected));
      else if (!entry.reset_known && (data[i] & ~entry.mask) != 0)
        register_error($sformatf("%s: %s (0x%04h) reads %08h, unused bits set", when, entry.name, entry.address, data[i]));
    end
    $display("%t %s: %0d registers read against their reset values", $realtime, when, register_map.size());
  endtask

  // Every domain holds the configuration copy given
  task automatic wait_domains_hold(input mem_cfg_t mem_expected, input sensor_cfg_t sensor_expected,
                                   input eth_cfg_t eth_expected, input realtime timeout, input string when);
    logic [31:0] current;
    realtime     limit = $realtime + timeout;
    do host_read(REG_CONFIG_CURRENT, current);
    while (current != 32'h8000_0007 && $realtime < limit);
    if (current != 32'h8000_0007) fail($sformatf("%s: CFG_STATUS reads %08h after %.0f us", when, current, timeout / 1000.0));
    if (dut.mem_cfg != mem_expected)
      fail($sformatf("%s: mem domain holds %h, registers give %h", when, dut.mem_cfg, mem_expected));
    if (dut.sensor_cfg != sensor_expected)
      fail($sformatf("%s: sensor domain holds %h, registers give %h", when, dut.sensor_cfg, sensor_expected));
    if (dut.eth_cfg != eth_expected)
      fail($sformatf("%s: eth domain holds %h, registers give %h", when, dut.eth_cfg, eth_expected));
    $display("%t %s: CFG_STATUS %08h, domain copies checked", $realtime, when, current);
  endtask

  // The capture count is written with its unused bits clear here. Whether they take part in
  // the limit of 409 is left to its own test.
  function automatic logic [31:0] field_pattern(input register_entry_t entry, input logic [31:0] pattern);
    return entry.kind == FIELD_CAPTURE_COUNT ? pattern & entry.mask : pattern;
  endfunction

  // Write and read back
  // Walking ones, all ones, all zeros and two alternating patterns, each written and then
  // read, the write answered with the value the register holds after it.
  task automatic check_write_read_back();
    logic [7:0]  status [$];
    logic [31:0] data [$];
    logic [31:0] patterns [$];
    int          checked = 0;
    for (int b = 0; b < 32; b++) patterns.push_back(32'h1 << b);
    patterns.push_back(32'hFFFF_FFFF);
    patterns.push_back(32'h0000_0000);
    patterns.push_back(32'h5A5A_5A5A);
    patterns.push_back(32'hA5A5_A5A5);

    foreach (register_map[i]) begin
      register_entry_t entry = register_map[i];
      if (entry.kind == FIELD_READ_ONLY) continue;
      stream_clear();
      foreach (patterns[p]) begin
        stream_write(entry.address, field_pattern(entry, patterns[p]));
        stream_read(entry.address);
      end
      stream_write(entry.address, entry.reset);
      stream_run(status, data);
      if (data.size() != 2 * patterns.size() + 1) return;
      foreach (patterns[p]) begin
        logic [31:0] expected = written_value(entry, field_pattern(entry, patterns[p]));
        if (planted("read_back") && entry.name == "SCRATCH" && p == 7) expected ^= 32'h80;
        if (status[2 * p] != 8'h20 || data[2 * p] != expected)
          register_error($sformatf("%s write %08h answered %02h %08h, expected 20 %08h", entry.name, patterns[p],
                                   status[2 * p], data[2 * p], expected));
        if (status[2 * p + 1] != 8'h10 || data[2 * p + 1] != expected)
          register_error($sformatf("%s after writing %08h reads %02h %08h, expected 10 %08h", entry.name, patterns[p],
                                   status[2 * p + 1], data[2 * p + 1], expected));
        checked++;
      end
    end
    $display("%t %0d writes read back", $realtime, checked);
  endtask

  // Tap sign extension and capture count limits, beyond the patterns above
  task automatic check_field_rules();
    logic [7:0]  status;
    logic [31:0] value;
    logic [15:0] addresses [$] = '{16'h0010, 16'h0010, 16'h0010, 16'h0010, 16'h0021, 16'h0021, 16'h0021,
                                   16'h0021, 16'h0021, 16'h0021};
    logic [31:0] writes [$]    = '{32'h0002_0000, 32'h0001_FFFF, 32'hFFFC_0001, 32'd26152, 32'd0, 32'd1, 32'd408,
                                   32'd410, 32'd511, 32'd409};
    logic [31:0] expected [$]  = '{32'hFFFE_0000, 32'h0001_FFFF, 32'h0000_0001, 32'd26152, 32'd1, 32'd1, 32'd408,
                                   32'd409, 32'd409, 32'd409};
    foreach (writes[i]) begin
      host_command_status(8'h02, addresses[i], writes[i], status, value);
      if (planted("field_rules") && i == 2) value ^= 32'h2;
      if (status != 8'h20 || value != expected[i])
        register_error($sformatf("write %08h to 0x%04h answered %02h %08h, expected 20 %08h", writes[i],
                                 addresses[i], status, value, expected[i]));
    end
  endtask

  // Read-only registers answer a write with their unchanged value and the read-only flag.
  // TRACE_DATA_7 is left out of the sweep because a read of it moves TRACE_INDEX on.
  function automatic bit sweep_read_only(input register_entry_t entry);
    return entry.kind == FIELD_READ_ONLY && entry.name != "TRACE_DATA_7";
  endfunction

  task automatic check_read_only();
    logic [7:0]  status [$];
    logic [31:0] data [$];
    int          checked = 0;
    stream_clear();
    foreach (register_map[i])
      if (sweep_read_only(register_map[i])) begin
        stream_read(register_map[i].address);
        stream_write(register_map[i].address, 32'hFFFF_FFFF);
        stream_write(register_map[i].address, 32'h0000_0000);
        stream_read(register_map[i].address);
      end
    stream_run(status, data);
    foreach (register_map[i])
      if (sweep_read_only(register_map[i])) begin
        logic [31:0] original;
        logic [7:0]  expected_status = planted("read_only") && checked == 0 ? 8'h20 : 8'h22;
        if (data.size() < 4 * checked + 4) break;
        original = data[4 * checked];
        for (int k = 1; k <= 2; k++)
          if (status[4 * checked + k] != expected_status || data[4 * checked + k] != original)
            register_error($sformatf("%s write answered %02h %08h, expected %02h %08h", register_map[i].name,
                                     status[4 * checked + k], data[4 * checked + k], expected_status, original));
        if (status[4 * checked + 3] != 8'h10 || data[4 * checked + 3] != original)
          register_error($sformatf("%s reads %08h after the writes, %08h before", register_map[i].name,
                                   data[4 * checked + 3], original));
        checked++;
      end

    // a write of TRACE_DATA_7 is not a read of it, so TRACE_INDEX stays where it was
    stream_write(16'h0210, 32'd5);
    stream_write(16'h021F, 32'hFFFF_FFFF);
    stream_read(16'h0210);
    stream_write(16'h0210, 32'd0);
    stream_run(status, data);
    if (planted("index_write")) data[2] ^= 32'h3;
    if (data.size() == 4 && (status[1] != 8'h22 || status[2] != 8'h10 || data[2] != 32'd5))
      register_error($sformatf("TRACE_DATA_7 write answered %02h, TRACE_INDEX then reads %02h %08h, expected 22, 10 00000005",
                               status[1], status[2], data[2]));
    $display("%t %0d read-only registers written", $realtime, checked + 1);
  endtask

  // Unmapped addresses read 0 with the unmapped flag and a write to one changes nothing. All
  // of the low 1,024 addresses are read, and every mapped address with one upper bit set is
  // read and written, to catch a partial decode.
  task automatic check_unmapped();
    logic [7:0]  status [$];
    logic [31:0] data [$];
    logic [15:0] addresses [$];
    int          reads = 0, writes = 0;
    for (int a = 0; a < 1024; a++) if (!address_mapped(16'(a))) addresses.push_back(16'(a));
    foreach (register_map[i])
      for (int b = 10; b < 16; b++) addresses.push_back(register_map[i].address | (16'h1 << b));
    addresses.push_back(16'hFFFF);

    stream_clear();
    foreach (addresses[i]) stream_read(addresses[i]);
    stream_run(status, data);
    foreach (data[i]) begin
      logic [7:0] expected_status = planted("unmapped") && i == 3 ? 8'h10 : 8'h11;
      if (status[i] != expected_status || data[i] != 0)
        register_error($sformatf("read of unmapped 0x%04h answered %02h %08h, expected %02h 00000000", addresses[i],
                                 status[i], data[i], expected_status));
      reads++;
    end

    // writes next to the mapped blocks and to every alias
    stream_clear();
    foreach (addresses[i])
      if (addresses[i] >= 16'h0400 || addresses[i][7:0] < 8'h40 || addresses[i][15:8] == 8'h02) begin
        stream_write(addresses[i], 32'h5A5A_A5A5 ^ 32'(addresses[i]));
        writes++;
      end
    stream_run(status, data);
    foreach (data[i])
      if (status[i] != 8'h21 || data[i] != 0)
        register_error($sformatf("write %0d to an unmapped address answered %02h %08h, expected 21 00000000", i,
                                 status[i], data[i]));
    $display("%t %0d unmapped reads and %0d unmapped writes", $realtime, reads, writes);
  endtask

  // Commands back to back: writes carrying the sync byte in their data, reads in between
  task automatic check_back_to_back();
    logic [7:0]  status [$];
    logic [31:0] data [$];
    logic [31:0] values [$];
    logic [31:0] expected [$];
    logic [7:0]  expected_status [$];
    for (int i = 0; i < 48; i++) values.push_back(32'hA5A5_0000 | 32'(i * 16'h0A5A) ^ (32'(i) << 24));

    stream_clear();
    foreach (values[i]) begin
      stream_write(REG_SCRATCH, values[i]);
      expected.push_back(values[i]);
      expected_status.push_back(8'h20);
      stream_read(REG_SCRATCH);
      expected.push_back(values[i]);
      expected_status.push_back(8'h10);
      stream_read(REG_ID);
      expected.push_back(32'h4B4E424C);
      expected_status.push_back(8'h10);
    end
    stream_run(status, data);
    if (planted("back_to_back")) expected[100] ^= 32'h0001_0000;
    foreach (data[i])
      if (status[i] != expected_status[i] || data[i] != expected[i])
        register_error($sformatf("back-to-back command %0d answered %02h %08h, expected %02h %08h", i, status[i],
                                 data[i], expected_status[i], expected[i]));
    $display("%t %0d commands back to back", $realtime, data.size());
  endtask

  // RXF# withdrawn after each byte of a write, and TXE# after each byte of its response
  task automatic check_flags_withdrawn();
    logic [7:0]  status [$];
    logic [31:0] data [$];
    int          base;
    for (int k = 1; k < 12; k++) begin
      logic [31:0] value = 32'hC0DE_0000 | 32'(k) | 32'hA500;
      stream_clear();
      stream_write(REG_SCRATCH, value);
      base = usb.bytes_read + k;
      fork
        begin
          do begin @(posedge usb_clk); #1; end while (usb.bytes_read < base);
          usb.rx_hold = 1;
          #(500.0 + 100.0 * k);
          usb.rx_hold = 0;
        end
      join_none
      stream_run(status, data);
      if (planted("flags") && k == 6) value ^= 32'h1;
      if (data.size() != 1 || status[0] != 8'h20 || data[0] != value)
        register_error($sformatf("write with RXF# withdrawn after byte %0d answered %02h %08h", k,
                                 status.size() ? status[0] : 8'h00, data.size() ? data[0] : 32'h0));
    end
    for (int k = 1; k < 6; k++) begin
      stream_clear();
      stream_read(REG_SCRATCH);
      stream_read(REG_ID);
      base = usb.bytes_written + k;
      fork
        begin
          do begin @(posedge usb_clk); #1; end while (usb.bytes_written < base);
          usb.tx_hold = 1;
          #(500.0 + 100.0 * k);
          usb.tx_hold = 0;
        end
      join_none
      stream_run(status, data);
      if (planted("txe_flags") && k == 3) data[1] ^= 32'h1;
      if (data.size() != 2 || status[0] != 8'h10 || data[0] != (32'hC0DE_A50B) || status[1] != 8'h10
          || data[1] != 32'h4B4E424C)
        register_error($sformatf("reads with TXE# withdrawn after response byte %0d answered %p %p", k, status, data));
    end

    // TXE# held through a burst: the bridge stops reading once a response waits, and every
    // command is answered in order after the release
    stream_clear();
    for (int i = 0; i < 16; i++) stream_write(REG_SCRATCH, 32'(i) << 8);
    usb.tx_hold = 1;
    base = usb.bytes_read;
    fork
      begin
        #(20 * US);
        if (usb.bytes_read - base >= (planted("txe_hold") ? 16 : 16 * 8))
          register_error("bridge read every command while no response could leave");
        $display("%t bridge took %0d bytes with TXE# held", $realtime, usb.bytes_read - base);
        usb.tx_hold = 0;
      end
    join_none
    stream_run(status, data);
    foreach (data[i])
      if (status[i] != 8'h20 || data[i] != 32'(i) << 8)
        register_error($sformatf("write %0d after the TXE# hold answered %02h %08h", i, status[i], data[i]));
  endtask

  // Framing errors are counted and the parser hunts again
  task automatic check_framing_errors();
    logic [7:0]  status [$];
    logic [31:0] data [$];
    logic [31:0] errors;
    host_read(REG_HOST_ERRORS, errors);
    stream_clear();
    stream_bytes = {8'h00, 8'h5A, 8'hFF, 8'hA5, 8'h07, 8'hA5, 8'h01, 8'h00, 8'h00};
    stream_commands = 1;
    stream_read(REG_HOST_ERRORS);
    stream_run(status, data);
    if (data.size() != 2 || data[0] != 32'h4B4E424C)
      register_error($sformatf("command after a bad opcode answered %p", data));
    else if (data[1] != errors + (planted("framing") ? 3 : 4))
      register_error($sformatf("HOST_ERRORS reads %08h after three stray bytes and a bad opcode, %08h before",
                               data[1], errors));
  endtask

  // Tests

  // Reset values, read-back, read-only and unmapped addresses, commands back to back and the
  // FIFO flags withdrawn in mid-command
  task automatic test_registers();
    build_register_map();
    power_up();
    wait_ready(1 * MS);
    wait_config_current();
    check_reset_values("power-up");
    check_write_read_back();
    check_field_rules();
    wait_config_current();
    check_reset_values("after the read-back");
    check_read_only();
    check_unmapped();
    check_reset_values("after the unmapped writes");
    check_back_to_back();
    check_flags_withdrawn();
    check_framing_errors();
    if (register_errors > 0) $display("%0d register errors", register_errors);
  endtask


  initial void'($value$plusargs("plant=%s", plant));

  // MEM_CAPTURE_COUNT written with bits above its field set. The field is [8:0] and unused bits
  // are ignored on write, so 0x200 is a write of 0 and stores 1, and 0x80000005 stores 5.
  task automatic test_registers_count_upper_bits();
    logic [7:0]  status;
    logic [31:0] value;
    logic [31:0] writes [$]   = '{32'h0000_0200, 32'h8000_0005, 32'h5A5A_5A5A, 32'h0001_0000, 32'd409};
    logic [31:0] expected [$] = '{32'd1, 32'd5, 32'd90, 32'd1, 32'd409};
    power_up();
    wait_ready(1 * MS);
    foreach (writes[i]) begin
      host_command_status(8'h02, 16'h0021, writes[i], status, value);
      if (status != 8'h20 || value != expected[i])
        fail($sformatf("MEM_CAPTURE_COUNT write %08h answered %02h %08h, expected 20 %08h", writes[i], status, value,
                       expected[i]));
    end
  endtask

  // Configuration delivery
  // A write is followed at once by a read of CFG_STATUS, which must find the domain's bit
  // clear, and the domain's copy must then hold the registers.
  task automatic write_and_deliver(input logic [15:0] address, input logic [31:0] data, input int domain);
    logic [7:0]  status [$];
    logic [31:0] values [$];
    stream_clear();
    stream_write(address, data);
    stream_read(REG_CONFIG_CURRENT);
    stream_run(status, values);
    if (values.size() == 2)
      $display("%t CFG_STATUS reads %08h right after the write to 0x%04h", $realtime, values[1], address);
    if (planted("cfg_clear") && domain == 1) domain = 0;
    if (values.size() == 2 && (values[1][domain] || values[1][31]))
      fail($sformatf("CFG_STATUS reads %08h right after a write to 0x%04h, bit %0d still set", values[1], address, domain));
  endtask

  // Reads CFG_STATUS in the middle of a reset of one domain
  task automatic reset_domain_checked(input string domain, input realtime duration, input int domain_bit,
                                      input logic [31:0] expected_during);
    logic [31:0] current;
    fork
      pulse_domain_reset(domain, duration);
      begin
        #(duration / 2);
        if (domain == "sensor" && (dut.sensor_cfg != SENSOR_CFG_RESET) != planted("reset_copy"))
          fail("sensor domain in reset without the reset copy");
        if (domain == "eth" && dut.eth_cfg != ETH_CFG_RESET) fail("eth domain in reset without the reset copy");
        if (domain == "mem" && dut.mem_cfg != MEM_CFG_RESET) fail("mem domain in reset without the reset copy");
        if (domain_bit >= 0) begin
          host_read(REG_CONFIG_CURRENT, current);
          if (planted("cfg_during")) current[domain_bit] = ~current[domain_bit];
          if (current != expected_during)
            fail($sformatf("CFG_STATUS reads %08h during the %s reset, expected %08h", current, domain, expected_during));
        end
      end
    join
  endtask

  // Compares every configuration register with the values written
  task automatic check_current_values(input logic [31:0] values [logic [15:0]], input string when);
    logic [7:0]  status [$];
    logic [31:0] data [$];
    int          index = 0;
    stream_clear();
    foreach (register_map[i]) if (register_map[i].kind != FIELD_READ_ONLY) stream_read(register_map[i].address);
    stream_run(status, data);
    foreach (register_map[i])
      if (register_map[i].kind != FIELD_READ_ONLY && index < data.size()) begin
        logic [31:0] expected = values.exists(register_map[i].address) ? values[register_map[i].address]
                                                                        : register_map[i].reset;
        if (planted("current_values") && register_map[i].name == "IP_DST") expected ^= 32'h100;
        if (data[index] != expected)
          register_error($sformatf("%s: %s reads %08h, expected %08h", when, register_map[i].name, data[index], expected));
        index++;
      end
  endtask

  // Each domain's copy after a write and after a reset of that domain alone, the host link
  // after its own reset, and every register after a core reset
  task automatic test_registers_domains();
    mem_cfg_t    mem_expected    = MEM_CFG_RESET;
    sensor_cfg_t sensor_expected = SENSOR_CFG_RESET;
    eth_cfg_t    eth_expected    = ETH_CFG_RESET;
    logic [31:0] written [logic [15:0]];
    logic [31:0] errors;
    int          base;
    build_register_map();
    power_up();
    wait_ready(1 * MS);
    wait_domains_hold(mem_expected, sensor_expected, eth_expected, 100 * US, "power-up");

    // new values for every domain
    write_and_deliver(16'h0021, 32'd7, 0);
    write_and_deliver(16'h0022, 32'h1, 0);
    mem_expected.capture_count = 9'd7;
    mem_expected.replay_loop   = 1'b1;
    mem_expected.capture_keep  = 1'b0;
    write_and_deliver(16'h0028, 32'h0, 1);
    sensor_expected.rx_enable = 1'b0;
    write_and_deliver(16'h0030, 32'h1234, 2);
    write_and_deliver(16'h0031, 32'h5678_9ABC, 2);
    write_and_deliver(16'h0032, 32'h0A0B, 2);
    write_and_deliver(16'h0033, 32'h0C0D_0E0F, 2);
    write_and_deliver(16'h0034, 32'h0A00_0001, 2);
    write_and_deliver(16'h0035, 32'h0A00_0002, 2);
    write_and_deliver(16'h0036, 32'h1234_5678, 2);
    write_and_deliver(16'h0037, 32'h0, 2);
    eth_expected = '{mac_src: 48'h1234_5678_9ABC, mac_dst: 48'h0A0B_0C0D_0E0F, ip_src: 32'h0A00_0001,
                     ip_dst: 32'h0A00_0002, port_src: 16'h1234, port_dst: 16'h5678, tx_enable: 1'b0};
    if (planted("delivery")) eth_expected.port_dst ^= 16'h1;
    written[16'h0021] = 32'd7;
    written[16'h0022] = 32'h1;
    written[16'h0028] = 32'h0;
    written[16'h0030] = 32'h1234;
    written[16'h0031] = 32'h5678_9ABC;
    written[16'h0032] = 32'h0A0B;
    written[16'h0033] = 32'h0C0D_0E0F;
    written[16'h0034] = 32'h0A00_0001;
    written[16'h0035] = 32'h0A00_0002;
    written[16'h0036] = 32'h1234_5678;
    written[16'h0037] = 32'h0;
    wait_domains_hold(mem_expected, sensor_expected, eth_expected, 20 * US, "after the writes");

    // each domain reset alone
    reset_domain_checked("sensor", 40 * US, 1, 32'h0000_0005);
    wait_domains_hold(mem_expected, sensor_expected, eth_expected, 200 * US, "after the sensor reset");
    reset_domain_checked("eth", 40 * US, 2, 32'h0000_0003);
    wait_domains_hold(mem_expected, sensor_expected, eth_expected, 200 * US, "after the eth reset");

    // two stray bytes, then a mem reset
    usb.send_bytes({8'h00, 8'h11});
    host_read(REG_HOST_ERRORS, errors);
    if (errors != 32'd2) fail($sformatf("HOST_ERRORS reads %08h after two stray bytes", errors));
    // Refresh stops during a mem reset and the SDRAM model counts a late refresh as a violation,
    // so the reset is kept to 1 us, well inside the slack of one refresh interval
    reset_domain_checked("mem", 1 * US, -1, 0);
    wait_domains_hold(mem_expected, sensor_expected, eth_expected, 400 * US, "after the mem reset");
    // The host domain's monitor runs on clk_ref_25, so a mem reset leaves the count alone
    host_read(REG_HOST_ERRORS, errors);
    if (errors != 32'd2) fail($sformatf("HOST_ERRORS reads %08h after the mem reset, expected 00000002", errors));
    check_current_values(written, "after the domain resets");

    // a gap of 0.95 ms inside a command is waited for, one of 1.05 ms is a time-out
    stream_clear();
    stream_write(REG_SCRATCH, 32'h0BAD_CAFE);
    base = usb.bytes_read + 6;
    fork
      begin
        do begin @(posedge usb_clk); #1; end while (usb.bytes_read < base);
        usb.rx_hold = 1;
        #(0.95 * MS);
        usb.rx_hold = 0;
      end
    join_none
    written[REG_SCRATCH] = 32'h0BAD_CAFE;
    begin
      logic [7:0]  status [$];
      logic [31:0] values [$];
      stream_run(status, values);
      if (values.size() != 1 || values[0] != 32'h0BAD_CAFE) fail("write with a 0.95 ms gap not answered with its value");
    end
    usb.send_bytes({8'hA5, 8'h02, 8'h00, 8'h04, 8'h11});
    #(1.05 * MS);
    host_read(REG_HOST_ERRORS, errors);
    if (planted("host_errors")) errors ^= 32'h0002_0000;
    if (errors != 32'h0001_0002) fail($sformatf("HOST_ERRORS reads %08h after a 1.05 ms gap, expected 00010002", errors));

    // host reset: HOST_ERRORS returns to 0, the registers keep their values
    pulse_domain_reset("host", 5 * US);
    host_read(REG_HOST_ERRORS, errors);
    if (errors != 0) fail($sformatf("HOST_ERRORS reads %08h after the host reset", errors));
    check_current_values(written, "after the host reset");

    // core reset: every register back to its reset value, every domain given the reset copy
    pulse_domain_reset("core", 5 * US);
    wait_domains_hold(MEM_CFG_RESET, SENSOR_CFG_RESET, ETH_CFG_RESET, 200 * US, "after the core reset");
    check_reset_values("after the core reset");
    if (register_errors > 0) $display("%0d register errors", register_errors);
  endtask

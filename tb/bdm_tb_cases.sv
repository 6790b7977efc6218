  // CASE DATA
  localparam string HEX_DIGITS = "0123456789abcdef";

  string      case_dir;
  logic [43:0] stim [$];                // gap, marks and sample of each input sample
  logic [21:0] beats_expected [$];      // header, last and data of each beat
  int         burst_first [$];
  int         burst_last [$];
  int         burst_symbols [$];
  int         burst_blocks [$];
  int         burst_delivered [$];
  int         burst_first_beat [$];
  int         burst_beats [$];
  int         write_index [$];          // ring writes of the case
  int         write_address [$];
  int         write_value [$];
  int         status_expected [COUNTERS];

  function automatic int counter_number(string name);
    for (int n = 0; n < COUNTERS; n++)
      if (name == counter_name(n))
        return n;
    return -1;
  endfunction

  function automatic int open_case_file(string file);
    int fd;
    fd = $fopen({case_dir, "/", file}, "r");
    if (fd == 0)
      fail("case", $sformatf("cannot open %s/%s", case_dir, file));
    return fd;
  endfunction

  // Only the given characters and blanks may appear, since a 2-state %h reads x and z as zero.
  function automatic bit made_of(string line, string allowed);
    bit found;
    for (int n = 0; n < line.len(); n++) begin
      if (line[n] == " " || line[n] == "\t" || line[n] == "\n" || line[n] == "\r")
        continue;
      found = 1'b0;
      for (int k = 0; k < allowed.len(); k++)
        if (line[n] == allowed[k])
          found = 1'b1;
      if (!found)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit blank(string line);
    for (int n = 0; n < line.len(); n++)
      if (line[n] != " " && line[n] != "\t" && line[n] != "\n" && line[n] != "\r")
        return 1'b0;
    return 1'b1;
  endfunction

  // The beat ranges of delivered bursts must tile expect.hex in burst order, and every header must
  // agree with its line of bursts.txt.
  function automatic void check_case();
    int next_beat;
    logic [21:0] header;
    next_beat = 0;
    if (stim.size() == 0)
      fail("case", "stim.hex is empty");
    foreach (burst_first[b]) begin
      if (burst_first[b] < 0 || burst_last[b] < burst_first[b] || burst_last[b] >= stim.size()) begin
        fail("case", $sformatf("burst %0d has samples %0d..%0d", b, burst_first[b], burst_last[b]));
        continue;
      end
      if (!stim[burst_first[b]][32])
        fail("case", $sformatf("burst %0d does not start with chn_sob", b));
      if (burst_delivered[b] == 0) begin
        if (burst_first_beat[b] != -1)
          fail("case", $sformatf("burst %0d is dropped but has beats", b));
        continue;
      end
      if (burst_first_beat[b] != next_beat || burst_beats[b] != burst_symbols[b] + 1
          || next_beat + burst_beats[b] > beats_expected.size()) begin
        fail("case", $sformatf("burst %0d has beats %0d+%0d, expected from %0d", b, burst_first_beat[b],
                               burst_beats[b], next_beat));
        continue;
      end
      if (!stim[burst_last[b]][33])
        fail("case", $sformatf("delivered burst %0d does not end with chn_eob", b));
      header = beats_expected[next_beat];
      if (header[21:20] != 2'b10 || header[10:0] != burst_symbols[b] || header[15:11] != burst_blocks[b] - 1)
        fail("case", $sformatf("burst %0d header %06h disagrees with bursts.txt", b, header));
      for (int n = 1; n < burst_beats[b]; n++)
        if (beats_expected[next_beat + n][21] || beats_expected[next_beat + n][20] != (n == burst_beats[b] - 1))
          fail("case", $sformatf("burst %0d beat %0d has wrong marks", b, n));
      next_beat += burst_beats[b];
    end
    if (next_beat != beats_expected.size())
      fail("case", $sformatf("expect.hex has %0d beats, bursts.txt accounts for %0d", beats_expected.size(),
                             next_beat));
  endfunction

  // Every non-blank line must parse, so that a truncated or reformatted file fails the run.
  function automatic void load_case(string name);
    int         fd;
    int         line_number;
    string      line;
    logic [63:0] word;
    int         fields [7];
    logic [31:0] index_word;
    logic [31:0] address_word;
    logic [31:0] value_word;
    int         value;
    string      counter;
    bit         counter_seen [COUNTERS];
    int         failures_before;        // of earlier sequences in the run

    failures_before = failures;
    case_dir = {"tests/cases/", name};
    stim.delete();
    beats_expected.delete();
    burst_first.delete();
    burst_last.delete();
    burst_symbols.delete();
    burst_blocks.delete();
    burst_delivered.delete();
    burst_first_beat.delete();
    burst_beats.delete();
    write_index.delete();
    write_address.delete();
    write_value.delete();

    // stimulus
    fd = open_case_file("stim.hex");
    line_number = 0;
    while (fd != 0 && $fgets(line, fd) > 0) begin
      line_number++;
      if (blank(line))
        continue;
      if (!made_of(line, HEX_DIGITS) || $sscanf(line, "%h", word) != 1 || word[63:44] != 0 || word[35])
        fail("case", $sformatf("stim.hex line %0d unreadable: %s", line_number, line));
      stim.push_back(word[43:0]);
    end
    if (fd != 0)
      $fclose(fd);

    // expected beats
    fd = open_case_file("expect.hex");
    line_number = 0;
    while (fd != 0 && $fgets(line, fd) > 0) begin
      line_number++;
      if (blank(line))
        continue;
      if (!made_of(line, HEX_DIGITS) || $sscanf(line, "%h", word) != 1 || word[63:22] != 0)
        fail("case", $sformatf("expect.hex line %0d unreadable: %s", line_number, line));
      beats_expected.push_back(word[21:0]);
    end
    if (fd != 0)
      $fclose(fd);

    // bursts
    fd = open_case_file("bursts.txt");
    line_number = 0;
    while (fd != 0 && $fgets(line, fd) > 0) begin
      line_number++;
      if (blank(line))
        continue;
      if (!made_of(line, "-0123456789")
          || $sscanf(line, "%d %d %d %d %d %d %d", fields[0], fields[1], fields[2], fields[3], fields[4],
                     fields[5], fields[6]) != 7) begin
        fail("case", $sformatf("bursts.txt line %0d unreadable: %s", line_number, line));
        continue;
      end
      burst_first.push_back(fields[0]);
      burst_last.push_back(fields[1]);
      burst_symbols.push_back(fields[2]);
      burst_blocks.push_back(fields[3]);
      burst_delivered.push_back(fields[4]);
      burst_first_beat.push_back(fields[5]);
      burst_beats.push_back(fields[6]);
    end
    if (fd != 0)
      $fclose(fd);

    // ring writes
    fd = open_case_file("ring.hex");
    line_number = 0;
    while (fd != 0 && $fgets(line, fd) > 0) begin
      line_number++;
      if (blank(line))
        continue;
      if (!made_of(line, HEX_DIGITS) || $sscanf(line, "%h %h %h", index_word, address_word, value_word) != 3
          || index_word[31] || address_word > 255
          || value_word > 24'hFFFFFF) begin
        fail("case", $sformatf("ring.hex line %0d unreadable: %s", line_number, line));
        continue;
      end
      write_index.push_back(int'(index_word));
      write_address.push_back(int'(address_word));
      write_value.push_back(int'(value_word));
    end
    if (fd != 0)
      $fclose(fd);

    // status
    foreach (counter_seen[n])
      counter_seen[n] = 1'b0;
    fd = open_case_file("status.txt");
    line_number = 0;
    while (fd != 0 && $fgets(line, fd) > 0) begin
      line_number++;
      if (blank(line))
        continue;
      if ($sscanf(line, "%s %d", counter, value) != 2 || counter_number(counter) < 0) begin
        fail("case", $sformatf("status.txt line %0d unreadable: %s", line_number, line));
        continue;
      end
      status_expected[counter_number(counter)] = value;
      counter_seen[counter_number(counter)] = 1'b1;
    end
    if (fd != 0)
      $fclose(fd);
    foreach (counter_seen[n])
      if (!counter_seen[n])
        fail("case", $sformatf("status.txt has no %s", counter_name(n)));

    check_case();
    if (failures != failures_before) begin
      finish_run();
      return;
    end
    $display("case %s: %0d samples, %0d bursts, %0d beats, %0d ring writes", name, stim.size(),
             burst_first.size(), beats_expected.size(), write_index.size());
  endfunction

  function automatic longint burst_samples(int b);
    return longint'(burst_last[b] - burst_first[b] + 1);
  endfunction

package vds_ref_pkg;

  typedef struct packed {
    logic [31:0] origin_x;
    logic [31:0] origin_y;
    logic [31:0] origin_z;
    logic [23:0] scale;
  } vds_setting_t;

  localparam vds_setting_t RESET_SETTING = '{origin_x: 32'd0, origin_y: 32'd0, origin_z: 32'd0, scale: 24'h010000};

  typedef struct packed {
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;
    logic [7:0]  intensity;
  } vds_point_t;

  typedef struct packed {
    logic        in_grid;
    logic [10:0] x;
    logic [10:0] y;
    logic [10:0] z;
    logic [4:0]  position_x;
    logic [4:0]  position_y;
    logic [4:0]  position_z;
  } vds_quantized_t;

  typedef struct packed {
    int arrivals;
    int sum_x;
    int sum_y;
    int sum_z;
    int sum_intensity;
    int min_x;
    int max_x;
    int min_y;
    int max_y;
    int min_z;
    int max_z;
    int min_intensity;
    int max_intensity;
  } vds_voxel_t;

  localparam int MAX_COUNT = 255;
  localparam int TILES = 8;
  localparam int BANKS = 4;
  localparam int LEVELS = 10;

  function automatic int node_rows(int bank);
    return bank == 0 ? 255 : 256;
  endfunction

  function automatic int leaf_rows(int bank);
    return 256;
  endfunction

  function automatic logic [127:0] point_beat(vds_point_t point);
    logic [127:0] beat = '0;
    beat[31:0]   = point.x;
    beat[63:32]  = point.y;
    beat[95:64]  = point.z;
    beat[103:96] = point.intensity;
    return beat;
  endfunction

  function automatic vds_point_t beat_point(logic [127:0] beat);
    vds_point_t point;
    point.x = beat[31:0];
    point.y = beat[63:32];
    point.z = beat[95:64];
    point.intensity = beat[103:96];
    return point;
  endfunction

  // exact arithmetic, so the difference keeps its 33rd bit and the product its 57 bits
  function automatic void quantize_axis(logic [31:0] coordinate, logic [31:0] origin, logic [23:0] scale,
                                        output bit in_range, output logic [10:0] index, output logic [4:0] position);
    longint difference = longint'(signed'(coordinate)) - longint'(signed'(origin));
    longint product = difference * longint'({40'd0, scale});
    longint whole = product >>> 32;
    in_range = whole >= 0 && whole <= 2047;
    index = whole[10:0];
    position = product[31:27];
  endfunction

  function automatic vds_quantized_t quantize(vds_point_t point, vds_setting_t setting);
    vds_quantized_t quantized;
    bit in_x, in_y, in_z;
    quantize_axis(point.x, setting.origin_x, setting.scale, in_x, quantized.x, quantized.position_x);
    quantize_axis(point.y, setting.origin_y, setting.scale, in_y, quantized.y, quantized.position_y);
    quantize_axis(point.z, setting.origin_z, setting.scale, in_z, quantized.z, quantized.position_z);
    quantized.in_grid = in_x && in_y && in_z;
    return quantized;
  endfunction

  function automatic int tile_of(logic [10:0] x, logic [10:0] y, logic [10:0] z);
    return int'(x[10]) + 2 * int'(y[10]) + 4 * int'(z[10]);
  endfunction

  // octant x + 2y + 4z at each bit from bit 9 down
  function automatic longint morton(logic [10:0] x, logic [10:0] y, logic [10:0] z);
    longint key = 0;
    for (int bit_index = 9; bit_index >= 0; bit_index--)
      key = (key << 3) | longint'({z[bit_index], y[bit_index], x[bit_index]});
    return key;
  endfunction

  function automatic longint voxel_key(logic [10:0] x, logic [10:0] y, logic [10:0] z);
    return (longint'(tile_of(x, y, z)) << 30) | morton(x, y, z);
  endfunction

  function automatic void key_index(longint key, output logic [10:0] x, output logic [10:0] y, output logic [10:0] z);
    int tile = int'(key >> 30);
    x = {tile[0], 10'd0};
    y = {tile[1], 10'd0};
    z = {tile[2], 10'd0};
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      x[bit_index] = key[3 * bit_index];
      y[bit_index] = key[3 * bit_index + 1];
      z[bit_index] = key[3 * bit_index + 2];
    end
  endfunction

  // node of a voxel at a level from 1 to 9, and the bank that it is taken from
  function automatic longint node_key(longint key, int level);
    return ((key >> 30) << 40) | (longint'(level) << 32) | ((key & 64'h3FFF_FFFF) >> (3 * (LEVELS - level)));
  endfunction

  function automatic int node_bank(longint key, int level);
    int octant = int'((key >> (3 * (LEVELS - level))) & 7);
    return (level + octant) % BANKS;
  endfunction

  function automatic int leaf_bank(longint key);
    return int'(key & 3);
  endfunction

  function automatic logic [127:0] voxel_record(longint key, int count, int mean_x, int mean_y, int mean_z,
                                                int mean_intensity);
    logic [127:0] record = '0;
    logic [10:0] x, y, z;
    key_index(key, x, y, z);
    record[10:0]    = x;
    record[26:16]   = y;
    record[42:32]   = z;
    record[52:48]   = mean_x[4:0];
    record[60:56]   = mean_y[4:0];
    record[68:64]   = mean_z[4:0];
    record[87:80]   = mean_intensity[7:0];
    record[103:96]  = count[7:0];
    record[127:124] = 4'h1;
    return record;
  endfunction

  function automatic logic [127:0] trailer_record(int accepted, int dropped, int emitted, int sequence_number);
    logic [127:0] record = '0;
    record[31:0]    = accepted;
    record[63:32]   = dropped;
    record[95:64]   = emitted;
    record[111:96]  = sequence_number[15:0];
    record[127:124] = 4'h2;
    return record;
  endfunction

  function automatic longint record_key(logic [127:0] record);
    return voxel_key(record[10:0], record[26:16], record[42:32]);
  endfunction

  function automatic string show_record(logic [127:0] record);
    if (record[127:124] == 4'h2)
      return $sformatf("trailer(accepted %0d, dropped %0d, emitted %0d, sequence %0d, raw %h)",
                       record[31:0], record[63:32], record[95:64], record[111:96], record);
    return $sformatf("voxel(%0d,%0d,%0d) mean(%0d,%0d,%0d) intensity %0d count %0d raw %h",
                     record[10:0], record[26:16], record[42:32], record[52:48], record[60:56], record[68:64],
                     record[87:80], record[103:96], record);
  endfunction

  // revision A1 (plusarg +a1 of the testbench) sets filter_singletons: a voxel of one accepted point emits no
  // record, and the trailer balances as accepted = dropped + emitted counts + filtered singletons
  class vds_batch_model;
    vds_setting_t setting;
    bit filter_singletons;
    int accepted;
    int grid_drops;
    int sat_drops;
    vds_voxel_t voxels[longint];
    int node_demand[TILES][BANKS];
    int leaf_demand[TILES][BANKS];
    bit exhausted[TILES];
    longint tile_keys[TILES][$];
    longint arrival_keys[$];
    int ordered_pool[TILES];
    int ordered_sat[TILES];
    int ordered_emitted[TILES];

    function new(vds_setting_t setting, bit filter_singletons = 1'b0);
      this.setting = setting;
      this.filter_singletons = filter_singletons;
      accepted = 0;
      grid_drops = 0;
      sat_drops = 0;
      foreach (exhausted[tile]) exhausted[tile] = 1'b0;
      foreach (node_demand[tile, bank]) begin
        node_demand[tile][bank] = 0;
        leaf_demand[tile][bank] = 0;
      end
    endfunction

    function void add(vds_point_t point);
      vds_quantized_t quantized = quantize(point, setting);
      longint key;
      vds_voxel_t voxel;
      accepted++;
      if (!quantized.in_grid) begin
        grid_drops++;
        return;
      end
      key = voxel_key(quantized.x, quantized.y, quantized.z);
      arrival_keys.push_back(key);
      if (!voxels.exists(key)) begin
        voxel = '{arrivals: 0, sum_x: 0, sum_y: 0, sum_z: 0, sum_intensity: 0,
                  min_x: 31, max_x: 0, min_y: 31, max_y: 0, min_z: 31, max_z: 0, min_intensity: 255, max_intensity: 0};
      end else begin
        voxel = voxels[key];
      end
      voxel.arrivals++;
      voxel.sum_x += int'(quantized.position_x);
      voxel.sum_y += int'(quantized.position_y);
      voxel.sum_z += int'(quantized.position_z);
      voxel.sum_intensity += int'(point.intensity);
      voxel.min_x = voxel.min_x < int'(quantized.position_x) ? voxel.min_x : int'(quantized.position_x);
      voxel.max_x = voxel.max_x > int'(quantized.position_x) ? voxel.max_x : int'(quantized.position_x);
      voxel.min_y = voxel.min_y < int'(quantized.position_y) ? voxel.min_y : int'(quantized.position_y);
      voxel.max_y = voxel.max_y > int'(quantized.position_y) ? voxel.max_y : int'(quantized.position_y);
      voxel.min_z = voxel.min_z < int'(quantized.position_z) ? voxel.min_z : int'(quantized.position_z);
      voxel.max_z = voxel.max_z > int'(quantized.position_z) ? voxel.max_z : int'(quantized.position_z);
      voxel.min_intensity = voxel.min_intensity < int'(point.intensity) ? voxel.min_intensity : int'(point.intensity);
      voxel.max_intensity = voxel.max_intensity > int'(point.intensity) ? voxel.max_intensity : int'(point.intensity);
      voxels[key] = voxel;
    endfunction

    // pool demand of the whole batch, one row for every node and leaf on the paths
    function void finish();
      bit seen[longint];
      sat_drops = 0;
      foreach (voxels[key]) begin
        int tile = int'(key >> 30);
        if (voxels[key].arrivals > MAX_COUNT) sat_drops += voxels[key].arrivals - MAX_COUNT;
        tile_keys[tile].push_back(key);
        leaf_demand[tile][leaf_bank(key)]++;
        for (int level = 1; level < LEVELS; level++) begin
          longint node = node_key(key, level);
          if (!seen.exists(node)) begin
            seen[node] = 1'b1;
            node_demand[tile][node_bank(key, level)]++;
          end
        end
      end
      foreach (exhausted[tile]) begin
        tile_keys[tile].sort();
        for (int bank = 0; bank < BANKS; bank++)
          if (node_demand[tile][bank] > node_rows(bank) || leaf_demand[tile][bank] > leaf_rows(bank))
            exhausted[tile] = 1'b1;
      end
    endfunction

    // drops and records of each tile when it takes its points one at a time in stream order, where a point that
    // finds a list empty keeps the rows that it took. The design gives the same counts only if no such point is
    // in flight while the last rows of its tile are taken.
    function void take_in_order();
      bit nodes[longint];
      int leaf_points[longint];
      int node_used[TILES][BANKS];
      int leaf_used[TILES][BANKS];
      foreach (node_used[tile, bank]) begin
        node_used[tile][bank] = 0;
        leaf_used[tile][bank] = 0;
      end
      foreach (ordered_pool[tile]) begin
        ordered_pool[tile] = 0;
        ordered_sat[tile] = 0;
        ordered_emitted[tile] = 0;
      end
      foreach (arrival_keys[index]) begin
        longint key = arrival_keys[index];
        int tile = int'(key >> 30);
        bit dropped = 1'b0;
        for (int level = 1; level < LEVELS && !dropped; level++) begin
          longint node = node_key(key, level);
          int bank = node_bank(key, level);
          if (!nodes.exists(node)) begin
            if (node_used[tile][bank] == node_rows(bank)) begin
              dropped = 1'b1;
            end else begin
              nodes[node] = 1'b1;
              node_used[tile][bank]++;
            end
          end
        end
        if (!dropped && !leaf_points.exists(key)) begin
          if (leaf_used[tile][leaf_bank(key)] == leaf_rows(leaf_bank(key))) begin
            dropped = 1'b1;
          end else begin
            leaf_points[key] = 0;
            leaf_used[tile][leaf_bank(key)]++;
          end
        end
        if (dropped) ordered_pool[tile]++;
        else if (leaf_points[key] == MAX_COUNT) ordered_sat[tile]++;
        else leaf_points[key]++;
      end
      foreach (leaf_points[key])
        if (!filter_singletons || leaf_points[key] > 1) ordered_emitted[int'(key >> 30)]++;
    endfunction

    function bit any_exhausted();
      foreach (exhausted[tile]) if (exhausted[tile]) return 1'b1;
      return 1'b0;
    endfunction

    function bit filtered(longint key);
      return filter_singletons && voxels[key].arrivals == 1;
    endfunction

    function int emitted();
      int count = 0;
      foreach (voxels[key]) if (!filtered(key)) count++;
      return count;
    endfunction

    function int tile_emitted(int tile);
      int count = 0;
      foreach (tile_keys[tile][index]) if (!filtered(tile_keys[tile][index])) count++;
      return count;
    endfunction

    // filtered singletons of the tiles that kept every point
    function int singletons();
      int count = 0;
      foreach (tile_keys[tile])
        if (!exhausted[tile]) foreach (tile_keys[tile][index]) if (filtered(tile_keys[tile][index])) count++;
      return count;
    endfunction

    function int count_of(longint key);
      return voxels[key].arrivals > MAX_COUNT ? MAX_COUNT : voxels[key].arrivals;
    endfunction

    // a saturated voxel has exact sums only when its points are alike
    function bit exact_sums(longint key);
      vds_voxel_t voxel = voxels[key];
      return voxel.arrivals <= MAX_COUNT ||
             (voxel.min_x == voxel.max_x && voxel.min_y == voxel.max_y && voxel.min_z == voxel.max_z &&
              voxel.min_intensity == voxel.max_intensity);
    endfunction

    function logic [127:0] expected_record(longint key);
      vds_voxel_t voxel = voxels[key];
      int count = count_of(key);
      if (voxel.arrivals > MAX_COUNT)
        return voxel_record(key, count, voxel.min_x, voxel.min_y, voxel.min_z, voxel.min_intensity);
      return voxel_record(key, count, voxel.sum_x / count, voxel.sum_y / count, voxel.sum_z / count,
                          voxel.sum_intensity / count);
    endfunction

    function string check_bounds(longint key, logic [127:0] record);
      vds_voxel_t voxel = voxels[key];
      if (int'(record[52:48]) < voxel.min_x || int'(record[52:48]) > voxel.max_x ||
          int'(record[60:56]) < voxel.min_y || int'(record[60:56]) > voxel.max_y ||
          int'(record[68:64]) < voxel.min_z || int'(record[68:64]) > voxel.max_z ||
          int'(record[87:80]) < voxel.min_intensity || int'(record[87:80]) > voxel.max_intensity)
        return $sformatf("means outside the range of the voxel's points (x %0d..%0d, y %0d..%0d, z %0d..%0d, intensity %0d..%0d): %s",
                         voxel.min_x, voxel.max_x, voxel.min_y, voxel.max_y, voxel.min_z, voxel.max_z,
                         voxel.min_intensity, voxel.max_intensity, show_record(record));
      return "";
    endfunction

    // where a tile ran out of rows, which points were dropped depends on timing, so that tile is held to
    // invariants and the trailer to its totals
    function string check(logic [127:0] records[$], logic [127:0] trailer, int sequence_number);
      bit seen[longint];
      bit used[longint];
      longint last_key[TILES];
      int used_nodes[TILES][BANKS];
      int used_leaves[TILES][BANKS];
      longint counted = 0;
      longint balance;
      int known_drops = grid_drops;
      int unknown_singletons = 0;
      string problem;
      foreach (last_key[tile]) last_key[tile] = -1;
      foreach (used_nodes[tile, bank]) begin
        used_nodes[tile][bank] = 0;
        used_leaves[tile][bank] = 0;
      end
      foreach (records[index]) begin
        logic [127:0] record = records[index];
        longint key = record_key(record);
        int tile = int'(key >> 30);
        if (record[127:124] != 4'h1)
          return $sformatf("record %0d of the batch has type %0d: %s", index, record[127:124], show_record(record));
        if (record[15:11] != 0 || record[31:27] != 0 || record[47:43] != 0 || record[55:53] != 0 ||
            record[63:61] != 0 || record[79:69] != 0 || record[95:88] != 0 || record[123:104] != 0)
          return $sformatf("record with bits set outside its fields: %s", show_record(record));
        if (!voxels.exists(key))
          return $sformatf("record of a voxel that no point of the batch maps to: %s", show_record(record));
        if (seen.exists(key)) return $sformatf("record sent twice: %s", show_record(record));
        if (filtered(key))
          return $sformatf("record of a voxel with one point, which the singleton filter drops: %s", show_record(record));
        seen[key] = 1'b1;
        if (key <= last_key[tile]) begin
          logic [10:0] x, y, z;
          key_index(last_key[tile], x, y, z);
          return $sformatf("tile %0d record out of Morton order: %s after voxel(%0d,%0d,%0d)", tile, show_record(record),
                           x, y, z);
        end
        last_key[tile] = key;
        counted += longint'(record[103:96]);
        if (!exhausted[tile]) begin
          if (exact_sums(key)) begin
            if (record !== expected_record(key))
              return $sformatf("record %s, expected %s", show_record(record), show_record(expected_record(key)));
          end else begin
            if (int'(record[103:96]) != count_of(key))
              return $sformatf("count %0d, expected %0d: %s", record[103:96], count_of(key), show_record(record));
            problem = check_bounds(key, record);
            if (problem != "") return problem;
          end
        end else begin
          if (filter_singletons && record[103:96] == 1)
            return $sformatf("record of count 1 in tile %0d, which ran out of rows, but the singleton filter drops it: %s",
                             tile, show_record(record));
          if (record[103:96] == 0 || int'(record[103:96]) > count_of(key))
            return $sformatf("count outside 1..%0d in tile %0d, which ran out of rows: %s", count_of(key), tile,
                             show_record(record));
          if (int'(record[103:96]) == count_of(key) && exact_sums(key) && voxels[key].arrivals <= MAX_COUNT) begin
            if (record !== expected_record(key))
              return $sformatf("record %s, expected %s", show_record(record), show_record(expected_record(key)));
          end else begin
            problem = check_bounds(key, record);
            if (problem != "") return problem;
          end
          leaf_rows_used(key, used, used_nodes[tile], used_leaves[tile]);
        end
      end
      foreach (exhausted[tile]) begin
        if (!exhausted[tile]) begin
          foreach (tile_keys[tile][index])
            if (!seen.exists(tile_keys[tile][index]) && !filtered(tile_keys[tile][index]))
              return $sformatf("no record of voxel %s", show_record(expected_record(tile_keys[tile][index])));
          foreach (tile_keys[tile][index])
            if (voxels[tile_keys[tile][index]].arrivals > MAX_COUNT)
              known_drops += voxels[tile_keys[tile][index]].arrivals - MAX_COUNT;
        end else begin
          known_drops++;
          foreach (tile_keys[tile][index])
            if (filter_singletons && !seen.exists(tile_keys[tile][index])) unknown_singletons++;
          for (int bank = 0; bank < BANKS; bank++)
            if (used_nodes[tile][bank] > node_rows(bank) || used_leaves[tile][bank] > leaf_rows(bank))
              return $sformatf("tile %0d emitted records whose paths need %0d rows of node bank %0d and %0d of leaf bank %0d",
                               tile, used_nodes[tile][bank], bank, used_leaves[tile][bank], bank);
        end
      end
      if (trailer[127:124] != 4'h2 || trailer[123:112] != 0)
        return $sformatf("bad trailer fields: %s", show_record(trailer));
      if (int'(trailer[111:96]) != (sequence_number & 16'hFFFF))
        return $sformatf("trailer sequence %0d, expected %0d", trailer[111:96], sequence_number & 16'hFFFF);
      if (trailer[31:0] != 32'(accepted))
        return $sformatf("trailer accepted %0d, expected %0d", trailer[31:0], accepted);
      if (trailer[95:64] != 32'(records.size()))
        return $sformatf("trailer emitted %0d, but %0d records came", trailer[95:64], records.size());
      // in a tile out of rows, any voxel without a record may have kept exactly one point
      balance = longint'(accepted) - longint'(trailer[63:32]) - counted - longint'(singletons());
      if (!filter_singletons && balance != 0)
        return $sformatf("trailer dropped %0d plus the records' counts %0d is not accepted %0d", trailer[63:32], counted,
                         accepted);
      if (filter_singletons && (balance < 0 || balance > unknown_singletons))
        return $sformatf("trailer dropped %0d plus the records' counts %0d plus %0d filtered singletons is not accepted %0d%s",
                         trailer[63:32], counted, singletons(), accepted,
                         unknown_singletons > 0 ? $sformatf(" (up to %0d more singletons allowed in tiles out of rows)",
                                                            unknown_singletons) : "");
      if (!any_exhausted()) begin
        if (int'(trailer[63:32]) != grid_drops + sat_drops)
          return $sformatf("trailer dropped %0d, expected %0d (grid %0d, saturation %0d)", trailer[63:32],
                           grid_drops + sat_drops, grid_drops, sat_drops);
      end else if (int'(trailer[63:32]) < known_drops) begin
        return $sformatf("trailer dropped %0d, but at least %0d are due (grid, saturation and a pool drop in each tile out of rows)",
                         trailer[63:32], known_drops);
      end
      return "";
    endfunction

    function void leaf_rows_used(longint key, ref bit used[longint], ref int nodes[BANKS], ref int leaves[BANKS]);
      leaves[leaf_bank(key)]++;
      for (int level = 1; level < LEVELS; level++) begin
        longint node = node_key(key, level);
        if (!used.exists(node)) begin
          used[node] = 1'b1;
          nodes[node_bank(key, level)]++;
        end
      end
    endfunction

    function string describe();
      string text = $sformatf("%0d points, %0d voxels, %0d grid drops, %0d saturation drops", accepted, voxels.num(),
                              grid_drops, sat_drops);
      if (filter_singletons) text = {text, $sformatf(", %0d singletons filtered", singletons())};
      foreach (exhausted[tile]) if (exhausted[tile]) text = {text, $sformatf(", tile %0d out of rows", tile)};
      return text;
    endfunction
  endclass

endpackage

// Page allocator of the reassembly pool, with next-page links and a free map.
module page_allocator (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // ALLOCATION
  input  logic       alloc_take,
  output logic [7:0] alloc_page,
  output logic       alloc_ready,

  // LINK WRITE
  input  logic       link_write,
  input  logic [7:0] link_from,
  input  logic [7:0] link_to,

  // LINK READ
  input  logic [7:0] link_page,
  output logic [7:0] link_next,

  // RELEASE
  input  logic       release_valid,
  input  logic [7:0] release_page
);

  localparam int PAGES  = 192;
  localparam int GROUPS = PAGES / 16;

  wire  [PAGES-1:0][7:0] link;
  logic [PAGES-1:0]      free_map;

  logic [95:0][7:0]  read_half;
  logic [47:0][7:0]  read_quarter;
  logic [23:0][7:0]  read_eighth;
  logic [11:0][7:0]  read_group;
  logic [5:0][7:0]   read_pair;
  logic [2:0][7:0]   read_quad;
  logic [GROUPS-1:0] link_row;
  logic [15:0]       link_column;

  logic [GROUPS-1:0]       group_free;
  logic [GROUPS-1:0]       group_below;     // a lower group has a free page
  logic [GROUPS-1:0]       group_first;
  logic [GROUPS-1:0][15:0] group_lowest;    // lowest free page of each group, one-hot
  logic [GROUPS-1:0][3:0]  group_offset;
  logic [PAGES-1:0]        first_free;      // lowest free page, one-hot
  logic                    any_free;
  logic [3:0]              first_group;
  logic [3:0]              first_offset;
  logic                    refill;          // the spare slot is empty and takes a page this cycle
  logic                    fill_valid;
  logic [7:0]              fill_page;
  logic                    spare_valid;
  logic [7:0]              spare_page;
  logic [GROUPS-1:0]       release_row;
  logic [15:0]             release_column;
  logic [PAGES-1:0]        map_next;

  // LINKS
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      link_row[g] = link_write && link_from[7:4] == 4'(g);
    end
    for (int o = 0; o < 16; o++) begin
      link_column[o] = link_from[3:0] == 4'(o);
    end
  end

  // One clock gate a group of 16 pages leaves the column as the only per-page enable.
  for (genvar g = 0; g < GROUPS; g++) begin : g_link
    logic            link_clock;
    logic [15:0][7:0] group_link;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (link_row[g]),
      .test_enable (scan_en),
      .gclk        (link_clock)
    );

    always_ff @(posedge link_clock) begin
      for (int o = 0; o < 16; o++) begin
        if (link_column[o]) begin
          group_link[o] <= link_to;
        end
      end
    end

    assign link[16*g +: 16] = group_link;
  end

  // Written as a tree of two-way selects, which maps to fewer cells than an indexed read of 192 entries.
  always_comb begin
    for (int q = 0; q < 96; q++) begin
      read_half[q] = link_page[0] ? link[2*q + 1] : link[2*q];
    end
    for (int q = 0; q < 48; q++) begin
      read_quarter[q] = link_page[1] ? read_half[2*q + 1] : read_half[2*q];
    end
    for (int q = 0; q < 24; q++) begin
      read_eighth[q] = link_page[2] ? read_quarter[2*q + 1] : read_quarter[2*q];
    end
    for (int q = 0; q < 12; q++) begin
      read_group[q] = link_page[3] ? read_eighth[2*q + 1] : read_eighth[2*q];
    end
    for (int q = 0; q < 6; q++) begin
      read_pair[q] = link_page[4] ? read_group[2*q + 1] : read_group[2*q];
    end
    for (int q = 0; q < 3; q++) begin
      read_quad[q] = link_page[5] ? read_pair[2*q + 1] : read_pair[2*q];
    end
    link_next = link_page[7] ? read_quad[2] : (link_page[6] ? read_quad[1] : read_quad[0]);
  end

  // FREE PAGE SEARCH
  // The lowest free page is taken one-hot from OR prefixes over the map and over the groups. The map clears it
  // directly, with no page number encoded and decoded on the way.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_free[g] = |free_map[16*g +: 16];
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_below[g] = |(group_free & ~({GROUPS{1'b1}} << g));
    end
    for (int g = 0; g < GROUPS; g++) begin
      for (int o = 0; o < 16; o++) begin
        group_lowest[g][o] = free_map[16*g + o] & ~|(free_map[16*g +: 16] & ~(16'hFFFF << o));
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_first[g] = group_free[g] & ~group_below[g];
      for (int o = 0; o < 16; o++) begin
        first_free[16*g + o] = group_lowest[g][o] & ~group_below[g];
      end
    end
  end

  // PAGE NUMBER
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_offset[g] = 4'd0;
      for (int o = 0; o < 16; o++) begin
        if (group_lowest[g][o]) begin
          group_offset[g] = group_offset[g] | 4'(o);
        end
      end
    end
    first_group  = 4'd0;
    first_offset = 4'd0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_first[g]) begin
        first_group  = first_group | 4'(g);
        first_offset = first_offset | group_offset[g];
      end
    end
  end

  assign any_free = |group_free;

  // OFFER
  // Two pages are kept out of the map: the offered one and a spare. Whenever the spare slot is empty it takes
  // a page, a release first and otherwise the lowest free page, and that page moves into the offer instead
  // when the offer is taken or empty. alloc_take arrives late from the reassembly's context match, so it
  // selects only between the two slots and never reaches the map.
  assign refill     = ~spare_valid;
  assign fill_valid = release_valid | any_free;
  assign fill_page  = release_valid ? release_page : {first_group, first_offset};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_ready <= 1'b0;
      spare_valid <= 1'b0;
    end else if (spare_valid) begin
      if (alloc_take) begin
        alloc_ready <= 1'b1;
        spare_valid <= 1'b0;
      end
    end else if (alloc_take || !alloc_ready) begin
      alloc_ready <= fill_valid;
    end else begin
      spare_valid <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (spare_valid) begin
      if (alloc_take) begin
        alloc_page <= spare_page;
      end
    end else if (alloc_take || !alloc_ready) begin
      alloc_page <= fill_page;
    end else begin
      spare_page <= fill_page;
    end
  end

  // FREE MAP
  // A release that meets a refill goes to a slot and leaves the map alone, so the map takes one update a cycle.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      release_row[g] = release_valid && release_page[7:4] == 4'(g);
    end
    for (int o = 0; o < 16; o++) begin
      release_column[o] = release_page[3:0] == 4'(o);
    end
    for (int p = 0; p < PAGES; p++) begin
      if (refill) begin
        map_next[p] = free_map[p] & ~(first_free[p] & ~release_valid);
      end else begin
        map_next[p] = free_map[p] | (release_row[p / 16] & release_column[p % 16]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map <= '1;
    end else begin
      free_map <= map_next;
    end
  end

endmodule

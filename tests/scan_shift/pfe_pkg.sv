// Scan port map of the small test netlists

package pfe_pkg;

  localparam int TILES = 2;
  localparam int TILE_SCAN_CHAINS = 2;
  localparam int TOP_OWN_SCAN_CHAINS = 2;
  localparam int TILE_SCAN_PORTS = TILES * TILE_SCAN_CHAINS;
  localparam int TOP_SCAN_CHAINS = TILE_SCAN_PORTS + TOP_OWN_SCAN_CHAINS;

endpackage

{
  "kit_rule_files": [
    "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json",
    "ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json"
  ],
  "manufacturing_grid": 0.005,
  "tile": 50.0,
  "device_layers": [
    1,
    5,
    6,
    31
  ],
  "layers": {
    "Activ": {
      "layer": 1,
      "fill_datatype": 22,
      "counted_datatypes": [
        0,
        20
      ],
      "space_to_fill": 0.42,
      "space_to_non_fill": 0.6,
      "space_to_cell_layers": [
        [
          5,
          1.1
        ],
        [
          6,
          1.1
        ],
        [
          31,
          1.0
        ]
      ],
      "space_to_outline": 1.2,
      "target": 0.45,
      "ceiling": 0.8,
      "margin": 0.03,
      "window_least_margin": 0.01,
      "kit_limits": {
        "global_min": "AFil_g",
        "window_min": "AFil_g2"
      },
      "kit_window": "AFil_g_w",
      "largest_width": 5.0,
      "least_width": 1.0
    },
    "Metal1": {
      "layer": 8,
      "fill_datatype": 22,
      "counted_datatypes": [
        0
      ],
      "space_to_fill": 0.42,
      "space_to_non_fill": 0.42,
      "space_to_outline": 0.42,
      "target": 0.4,
      "ceiling": 0.65,
      "margin": 0.03,
      "kit_limits": {
        "global_min": "M1_j",
        "window_min": "MFil_h"
      },
      "kit_window": "MFil_h_w",
      "largest_width": 5.0,
      "least_width": 1.0
    },
    "Metal2": {
      "layer": 10,
      "fill_datatype": 22,
      "counted_datatypes": [
        0
      ],
      "space_to_fill": 0.42,
      "space_to_non_fill": 0.42,
      "space_to_outline": 0.42,
      "target": 0.4,
      "ceiling": 0.65,
      "margin": 0.03,
      "kit_limits": {
        "global_min": "Mn_j",
        "window_min": "MFil_h"
      },
      "kit_window": "MFil_h_w",
      "largest_width": 5.0,
      "least_width": 1.0
    },
    "Metal3": {
      "layer": 30,
      "fill_datatype": 22,
      "counted_datatypes": [
        0
      ],
      "space_to_fill": 0.42,
      "space_to_non_fill": 0.42,
      "space_to_outline": 0.42,
      "target": 0.4,
      "ceiling": 0.65,
      "margin": 0.03,
      "kit_limits": {
        "global_min": "Mn_j",
        "window_min": "MFil_h"
      },
      "kit_window": "MFil_h_w",
      "largest_width": 5.0,
      "least_width": 1.0
    },
    "Metal4": {
      "layer": 50,
      "fill_datatype": 22,
      "counted_datatypes": [
        0
      ],
      "space_to_fill": 0.42,
      "space_to_non_fill": 0.42,
      "space_to_outline": 0.42,
      "target": 0.4,
      "ceiling": 0.65,
      "margin": 0.03,
      "kit_limits": {
        "global_min": "Mn_j",
        "window_min": "MFil_h"
      },
      "kit_window": "MFil_h_w",
      "largest_width": 5.0,
      "least_width": 1.0
    },
    "Metal5": {
      "layer": 67,
      "fill_datatype": 22,
      "counted_datatypes": [
        0
      ],
      "space_to_fill": 0.42,
      "space_to_non_fill": 0.42,
      "space_to_outline": 0.42,
      "target": 0.4,
      "ceiling": 0.65,
      "margin": 0.03,
      "kit_limits": {
        "global_min": "Mn_j",
        "window_min": "MFil_h"
      },
      "kit_window": "MFil_h_w",
      "largest_width": 5.0,
      "least_width": 1.0
    },
    "TopMetal2": {
      "layer": 134,
      "fill_datatype": 22,
      "counted_datatypes": [
        0
      ],
      "space_to_fill": 3.0,
      "space_to_non_fill": 3.0,
      "space_to_outline": 5.0,
      "target": 0.35,
      "ceiling": 0.39,
      "margin": 0.03,
      "kit_limits": {
        "global_min": "TM2_c"
      },
      "largest_width": 5.0,
      "least_width": 5.0,
      "landing_bands": {
        "west": 65.0,
        "east": 73.16
      }
    }
  }
}

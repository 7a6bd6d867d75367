{
  "layers": {
    "TopMetal2": {
      "landing_bands": {"west": 60.0, "east": 60.0}
    }
  }
}

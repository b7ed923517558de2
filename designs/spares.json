{
  "mix": {
    "SDFHx1_ASAP7_75t_R": 2,
    "NAND2x1_ASAP7_75t_R": 3,
    "NOR2x1_ASAP7_75t_R": 2,
    "INVx1_ASAP7_75t_R": 3,
    "AOI22x1_ASAP7_75t_R": 1,
    "OAI22x1_ASAP7_75t_R": 1,
    "XOR2x1_ASAP7_75t_R": 1,
    "BUFx2_ASAP7_75t_R": 1,
    "TIEHIx1_ASAP7_75t_L": 1
  },
  "tie": "TIELOx1_ASAP7_75t_L",
  "distance_bound_um": 15.5,
  "levels": {
    "prach_slice": {"pitch_um": 15.12, "max_distance_um": 15.5, "islands": 108},
    "prach_detector": {"pitch_um": 15.12, "max_distance_um": 15.5, "islands": 24},
    "prach_top": {"pitch_um": 13.5, "max_distance_um": 15.5, "islands": 153}
  }
}

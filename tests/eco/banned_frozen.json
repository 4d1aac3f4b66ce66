{
  "wdet_tap": {
    "sg13g2_dlygate4sd1_1": 0,
    "sg13g2_dlygate4sd2_1": 0,
    "sg13g2_sdfbbp_1": 0,
    "sg13g2_sdfrbp_1": 0,
    "sg13g2_sdfrbpq_1": 4981
  },
  "wdet_top": {
    "sg13g2_dlygate4sd1_1": 0,
    "sg13g2_dlygate4sd2_1": 0,
    "sg13g2_sdfbbp_1": 0,
    "sg13g2_sdfrbp_1": 0,
    "sg13g2_sdfrbpq_1": 3928
  },
  "chip": {
    "sg13g2_dlygate4sd1_1": 0,
    "sg13g2_dlygate4sd2_1": 0,
    "sg13g2_sdfbbp_1": 0,
    "sg13g2_sdfrbp_1": 0,
    "sg13g2_sdfrbpq_1": 23852
  }
}

{
 "verdict": "FAIL",
 "checks": {
  "slack": {
   "status": "fail",
   "items": [
    {
     "name": "hold/func/fast_1p32V_m40C",
     "status": "fail",
     "text": "worst hold slack -0.012 ns at u_luma_a.u_macro/A_DIN[3]"
    },
    {
     "name": "setup/func/slow_1p08V_125C",
     "status": "pass",
     "text": "worst setup slack 0.410 ns"
    }
   ]
  },
  "electrical": {
   "status": "pass",
   "items": [
    {
     "name": "slew/func/slow_1p08V_125C",
     "status": "pass",
     "text": "0 pins over their limit"
    }
   ]
  },
  "clocks": {
   "status": "pass",
   "items": [
    {
     "name": "tree/func",
     "status": "pass",
     "text": "built"
    }
   ]
  }
 }
}
# Bump feed points of the top at grade 1060, written by flow/hiz_top/bumps.tcl; signoff/hiz_top-1060.power.toml is a copy.

[power]
sources.VDD = [
  ["M9", 45.080, 18.000],
  ["M9", 45.080, 24.000],
  ["M9", 45.080, 30.000],
  ["M9", 39.080, 18.000],
  ["M9", 39.080, 24.000],
  ["M9", 39.080, 30.000],
  ["M9", 33.080, 18.000],
  ["M9", 33.080, 24.000],
  ["M9", 33.080, 30.000],
  ["M9", 45.080, 114.000],
  ["M9", 45.080, 120.000],
  ["M9", 45.080, 126.000],
  ["M9", 39.080, 114.000],
  ["M9", 39.080, 120.000],
  ["M9", 39.080, 126.000],
  ["M9", 33.080, 114.000],
  ["M9", 33.080, 120.000],
  ["M9", 33.080, 126.000],
  ["M9", 45.080, 210.000],
  ["M9", 45.080, 216.000],
  ["M9", 45.080, 222.000],
  ["M9", 39.080, 210.000],
  ["M9", 39.080, 216.000],
  ["M9", 39.080, 222.000],
  ["M9", 33.080, 210.000],
  ["M9", 33.080, 216.000],
  ["M9", 33.080, 222.000],
  ["M9", 93.080, 66.000],
  ["M9", 93.080, 72.000],
  ["M9", 93.080, 78.000],
  ["M9", 87.080, 66.000],
  ["M9", 87.080, 72.000],
  ["M9", 87.080, 78.000],
  ["M9", 81.080, 66.000],
  ["M9", 81.080, 72.000],
  ["M9", 81.080, 78.000],
  ["M9", 93.080, 162.000],
  ["M9", 93.080, 168.000],
  ["M9", 93.080, 174.000],
  ["M9", 87.080, 162.000],
  ["M9", 87.080, 168.000],
  ["M9", 87.080, 174.000],
  ["M9", 81.080, 162.000],
  ["M9", 81.080, 168.000],
  ["M9", 81.080, 174.000],
  ["M9", 141.080, 18.000],
  ["M9", 141.080, 24.000],
  ["M9", 141.080, 30.000],
  ["M9", 135.080, 18.000],
  ["M9", 135.080, 24.000],
  ["M9", 135.080, 30.000],
  ["M9", 129.080, 18.000],
  ["M9", 129.080, 24.000],
  ["M9", 129.080, 30.000],
  ["M9", 141.080, 114.000],
  ["M9", 141.080, 120.000],
  ["M9", 141.080, 126.000],
  ["M9", 135.080, 114.000],
  ["M9", 135.080, 120.000],
  ["M9", 135.080, 126.000],
  ["M9", 129.080, 114.000],
  ["M9", 129.080, 120.000],
  ["M9", 129.080, 126.000],
  ["M9", 141.080, 210.000],
  ["M9", 141.080, 216.000],
  ["M9", 141.080, 222.000],
  ["M9", 135.080, 210.000],
  ["M9", 135.080, 216.000],
  ["M9", 135.080, 222.000],
  ["M9", 129.080, 210.000],
  ["M9", 129.080, 216.000],
  ["M9", 129.080, 222.000],
  ["M9", 237.080, 18.000],
  ["M9", 237.080, 24.000],
  ["M9", 231.080, 18.000],
  ["M9", 231.080, 24.000],
  ["M9", 225.080, 18.000],
  ["M9", 225.080, 24.000],
  ["M9", 333.080, 18.000],
  ["M9", 333.080, 24.000],
  ["M9", 327.080, 18.000],
  ["M9", 327.080, 24.000],
  ["M9", 321.080, 18.000],
  ["M9", 321.080, 24.000]
]
sources.VDD_SW = [
  ["M9", 96.320, 258.000],
  ["M9", 96.320, 264.000],
  ["M9", 96.320, 270.000],
  ["M9", 96.320, 354.000],
  ["M9", 96.320, 360.000],
  ["M9", 96.320, 366.000],
  ["M9", 43.040, 306.000],
  ["M9", 43.040, 312.000],
  ["M9", 43.040, 318.000],
  ["M9", 37.040, 306.000],
  ["M9", 37.040, 312.000],
  ["M9", 37.040, 318.000],
  ["M9", 43.040, 402.000],
  ["M9", 43.040, 408.000],
  ["M9", 43.040, 414.000],
  ["M9", 37.040, 402.000],
  ["M9", 37.040, 408.000],
  ["M9", 37.040, 414.000],
  ["M9", 144.320, 306.000],
  ["M9", 144.320, 312.000],
  ["M9", 144.320, 318.000],
  ["M9", 138.320, 306.000],
  ["M9", 138.320, 312.000],
  ["M9", 138.320, 318.000],
  ["M9", 132.320, 306.000],
  ["M9", 132.320, 312.000],
  ["M9", 132.320, 318.000],
  ["M9", 144.320, 402.000],
  ["M9", 144.320, 408.000],
  ["M9", 144.320, 414.000],
  ["M9", 138.320, 402.000],
  ["M9", 138.320, 408.000],
  ["M9", 138.320, 414.000],
  ["M9", 132.320, 402.000],
  ["M9", 132.320, 408.000],
  ["M9", 132.320, 414.000],
  ["M9", 191.648, 66.000],
  ["M9", 191.648, 72.000],
  ["M9", 191.648, 78.000],
  ["M9", 185.648, 66.000],
  ["M9", 185.648, 72.000],
  ["M9", 185.648, 78.000],
  ["M9", 191.648, 162.000],
  ["M9", 191.648, 168.000],
  ["M9", 191.648, 174.000],
  ["M9", 185.648, 162.000],
  ["M9", 185.648, 168.000],
  ["M9", 185.648, 174.000],
  ["M9", 239.648, 114.000],
  ["M9", 239.648, 120.000],
  ["M9", 239.648, 126.000],
  ["M9", 233.648, 114.000],
  ["M9", 233.648, 120.000],
  ["M9", 233.648, 126.000],
  ["M9", 227.648, 114.000],
  ["M9", 227.648, 120.000],
  ["M9", 227.648, 126.000],
  ["M9", 286.976, 66.000],
  ["M9", 286.976, 72.000],
  ["M9", 286.976, 78.000],
  ["M9", 280.976, 66.000],
  ["M9", 280.976, 72.000],
  ["M9", 280.976, 78.000],
  ["M9", 274.976, 66.000],
  ["M9", 274.976, 72.000],
  ["M9", 274.976, 78.000],
  ["M9", 286.976, 162.000],
  ["M9", 286.976, 168.000],
  ["M9", 286.976, 174.000],
  ["M9", 280.976, 162.000],
  ["M9", 280.976, 168.000],
  ["M9", 280.976, 174.000],
  ["M9", 274.976, 162.000],
  ["M9", 274.976, 168.000],
  ["M9", 274.976, 174.000],
  ["M9", 334.976, 114.000],
  ["M9", 334.976, 120.000],
  ["M9", 334.976, 126.000],
  ["M9", 328.976, 114.000],
  ["M9", 328.976, 120.000],
  ["M9", 328.976, 126.000],
  ["M9", 322.976, 114.000],
  ["M9", 322.976, 120.000],
  ["M9", 322.976, 126.000]
]
sources.VSS = [
  ["M9", 48.080, 66.000],
  ["M9", 48.080, 72.000],
  ["M9", 48.080, 78.000],
  ["M9", 42.080, 66.000],
  ["M9", 42.080, 72.000],
  ["M9", 42.080, 78.000],
  ["M9", 36.080, 66.000],
  ["M9", 36.080, 72.000],
  ["M9", 36.080, 78.000],
  ["M9", 48.080, 162.000],
  ["M9", 48.080, 168.000],
  ["M9", 48.080, 174.000],
  ["M9", 42.080, 162.000],
  ["M9", 42.080, 168.000],
  ["M9", 42.080, 174.000],
  ["M9", 36.080, 162.000],
  ["M9", 36.080, 168.000],
  ["M9", 36.080, 174.000],
  ["M9", 46.040, 258.000],
  ["M9", 46.040, 264.000],
  ["M9", 46.040, 270.000],
  ["M9", 40.040, 258.000],
  ["M9", 40.040, 264.000],
  ["M9", 40.040, 270.000],
  ["M9", 34.040, 258.000],
  ["M9", 34.040, 264.000],
  ["M9", 34.040, 270.000],
  ["M9", 46.040, 354.000],
  ["M9", 46.040, 360.000],
  ["M9", 46.040, 366.000],
  ["M9", 40.040, 354.000],
  ["M9", 40.040, 360.000],
  ["M9", 40.040, 366.000],
  ["M9", 34.040, 354.000],
  ["M9", 34.040, 360.000],
  ["M9", 34.040, 366.000],
  ["M9", 96.080, 18.000],
  ["M9", 96.080, 24.000],
  ["M9", 96.080, 30.000],
  ["M9", 90.080, 18.000],
  ["M9", 90.080, 24.000],
  ["M9", 90.080, 30.000],
  ["M9", 84.080, 18.000],
  ["M9", 84.080, 24.000],
  ["M9", 84.080, 30.000],
  ["M9", 96.080, 114.000],
  ["M9", 96.080, 120.000],
  ["M9", 96.080, 126.000],
  ["M9", 90.080, 114.000],
  ["M9", 90.080, 120.000],
  ["M9", 90.080, 126.000],
  ["M9", 84.080, 114.000],
  ["M9", 84.080, 120.000],
  ["M9", 84.080, 126.000],
  ["M9", 96.080, 210.000],
  ["M9", 96.080, 216.000],
  ["M9", 96.080, 222.000],
  ["M9", 90.080, 210.000],
  ["M9", 90.080, 216.000],
  ["M9", 90.080, 222.000],
  ["M9", 84.080, 210.000],
  ["M9", 84.080, 216.000],
  ["M9", 84.080, 222.000],
  ["M9", 82.040, 306.000],
  ["M9", 82.040, 312.000],
  ["M9", 82.040, 318.000],
  ["M9", 82.040, 402.000],
  ["M9", 82.040, 408.000],
  ["M9", 82.040, 414.000],
  ["M9", 144.080, 66.000],
  ["M9", 144.080, 72.000],
  ["M9", 144.080, 78.000],
  ["M9", 138.080, 66.000],
  ["M9", 138.080, 72.000],
  ["M9", 138.080, 78.000],
  ["M9", 132.080, 66.000],
  ["M9", 132.080, 72.000],
  ["M9", 132.080, 78.000],
  ["M9", 144.080, 162.000],
  ["M9", 144.080, 168.000],
  ["M9", 144.080, 174.000],
  ["M9", 138.080, 162.000],
  ["M9", 138.080, 168.000],
  ["M9", 138.080, 174.000],
  ["M9", 132.080, 162.000],
  ["M9", 132.080, 168.000],
  ["M9", 132.080, 174.000],
  ["M9", 141.320, 258.000],
  ["M9", 141.320, 264.000],
  ["M9", 141.320, 270.000],
  ["M9", 135.320, 258.000],
  ["M9", 135.320, 264.000],
  ["M9", 135.320, 270.000],
  ["M9", 129.320, 258.000],
  ["M9", 129.320, 264.000],
  ["M9", 129.320, 270.000],
  ["M9", 141.320, 354.000],
  ["M9", 141.320, 360.000],
  ["M9", 141.320, 366.000],
  ["M9", 135.320, 354.000],
  ["M9", 135.320, 360.000],
  ["M9", 135.320, 366.000],
  ["M9", 129.320, 354.000],
  ["M9", 129.320, 360.000],
  ["M9", 129.320, 366.000],
  ["M9", 192.080, 18.000],
  ["M9", 192.080, 24.000],
  ["M9", 186.080, 18.000],
  ["M9", 186.080, 24.000],
  ["M9", 180.080, 18.000],
  ["M9", 180.080, 24.000],
  ["M9", 188.648, 114.000],
  ["M9", 188.648, 120.000],
  ["M9", 188.648, 126.000],
  ["M9", 236.648, 66.000],
  ["M9", 236.648, 72.000],
  ["M9", 236.648, 78.000],
  ["M9", 230.648, 66.000],
  ["M9", 230.648, 72.000],
  ["M9", 230.648, 78.000],
  ["M9", 224.648, 66.000],
  ["M9", 224.648, 72.000],
  ["M9", 224.648, 78.000],
  ["M9", 236.648, 162.000],
  ["M9", 236.648, 168.000],
  ["M9", 236.648, 174.000],
  ["M9", 230.648, 162.000],
  ["M9", 230.648, 168.000],
  ["M9", 230.648, 174.000],
  ["M9", 224.648, 162.000],
  ["M9", 224.648, 168.000],
  ["M9", 224.648, 174.000],
  ["M9", 288.080, 18.000],
  ["M9", 288.080, 24.000],
  ["M9", 282.080, 18.000],
  ["M9", 282.080, 24.000],
  ["M9", 276.080, 18.000],
  ["M9", 276.080, 24.000],
  ["M9", 283.976, 114.000],
  ["M9", 283.976, 120.000],
  ["M9", 283.976, 126.000],
  ["M9", 277.976, 114.000],
  ["M9", 277.976, 120.000],
  ["M9", 277.976, 126.000],
  ["M9", 331.976, 66.000],
  ["M9", 331.976, 72.000],
  ["M9", 331.976, 78.000],
  ["M9", 325.976, 66.000],
  ["M9", 325.976, 72.000],
  ["M9", 325.976, 78.000],
  ["M9", 319.976, 66.000],
  ["M9", 319.976, 72.000],
  ["M9", 319.976, 78.000],
  ["M9", 331.976, 162.000],
  ["M9", 331.976, 168.000],
  ["M9", 331.976, 174.000],
  ["M9", 325.976, 162.000],
  ["M9", 325.976, 168.000],
  ["M9", 325.976, 174.000],
  ["M9", 319.976, 162.000],
  ["M9", 319.976, 168.000],
  ["M9", 319.976, 174.000]
]

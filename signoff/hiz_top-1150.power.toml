# Bump feed points of the top at grade 1150, written by flow/hiz_top/bumps.tcl; signoff/hiz_top-1150.power.toml is a copy.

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
  ["M9", 96.464, 258.000],
  ["M9", 96.464, 264.000],
  ["M9", 96.464, 270.000],
  ["M9", 96.464, 354.000],
  ["M9", 96.464, 360.000],
  ["M9", 96.464, 366.000],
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
  ["M9", 144.464, 306.000],
  ["M9", 144.464, 312.000],
  ["M9", 144.464, 318.000],
  ["M9", 138.464, 306.000],
  ["M9", 138.464, 312.000],
  ["M9", 138.464, 318.000],
  ["M9", 132.464, 306.000],
  ["M9", 132.464, 312.000],
  ["M9", 132.464, 318.000],
  ["M9", 144.464, 402.000],
  ["M9", 144.464, 408.000],
  ["M9", 144.464, 414.000],
  ["M9", 138.464, 402.000],
  ["M9", 138.464, 408.000],
  ["M9", 138.464, 414.000],
  ["M9", 132.464, 402.000],
  ["M9", 132.464, 408.000],
  ["M9", 132.464, 414.000],
  ["M9", 191.888, 66.000],
  ["M9", 191.888, 72.000],
  ["M9", 191.888, 78.000],
  ["M9", 185.888, 66.000],
  ["M9", 185.888, 72.000],
  ["M9", 185.888, 78.000],
  ["M9", 191.888, 162.000],
  ["M9", 191.888, 168.000],
  ["M9", 191.888, 174.000],
  ["M9", 185.888, 162.000],
  ["M9", 185.888, 168.000],
  ["M9", 185.888, 174.000],
  ["M9", 239.888, 114.000],
  ["M9", 239.888, 120.000],
  ["M9", 239.888, 126.000],
  ["M9", 233.888, 114.000],
  ["M9", 233.888, 120.000],
  ["M9", 233.888, 126.000],
  ["M9", 227.888, 114.000],
  ["M9", 227.888, 120.000],
  ["M9", 227.888, 126.000],
  ["M9", 287.312, 66.000],
  ["M9", 287.312, 72.000],
  ["M9", 287.312, 78.000],
  ["M9", 281.312, 66.000],
  ["M9", 281.312, 72.000],
  ["M9", 281.312, 78.000],
  ["M9", 275.312, 66.000],
  ["M9", 275.312, 72.000],
  ["M9", 275.312, 78.000],
  ["M9", 287.312, 162.000],
  ["M9", 287.312, 168.000],
  ["M9", 287.312, 174.000],
  ["M9", 281.312, 162.000],
  ["M9", 281.312, 168.000],
  ["M9", 281.312, 174.000],
  ["M9", 275.312, 162.000],
  ["M9", 275.312, 168.000],
  ["M9", 275.312, 174.000],
  ["M9", 335.312, 114.000],
  ["M9", 335.312, 120.000],
  ["M9", 335.312, 126.000],
  ["M9", 329.312, 114.000],
  ["M9", 329.312, 120.000],
  ["M9", 329.312, 126.000],
  ["M9", 323.312, 114.000],
  ["M9", 323.312, 120.000],
  ["M9", 323.312, 126.000]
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
  ["M9", 141.464, 258.000],
  ["M9", 141.464, 264.000],
  ["M9", 141.464, 270.000],
  ["M9", 135.464, 258.000],
  ["M9", 135.464, 264.000],
  ["M9", 135.464, 270.000],
  ["M9", 129.464, 258.000],
  ["M9", 129.464, 264.000],
  ["M9", 129.464, 270.000],
  ["M9", 141.464, 354.000],
  ["M9", 141.464, 360.000],
  ["M9", 141.464, 366.000],
  ["M9", 135.464, 354.000],
  ["M9", 135.464, 360.000],
  ["M9", 135.464, 366.000],
  ["M9", 129.464, 354.000],
  ["M9", 129.464, 360.000],
  ["M9", 129.464, 366.000],
  ["M9", 192.080, 18.000],
  ["M9", 192.080, 24.000],
  ["M9", 186.080, 18.000],
  ["M9", 186.080, 24.000],
  ["M9", 180.080, 18.000],
  ["M9", 180.080, 24.000],
  ["M9", 188.888, 114.000],
  ["M9", 188.888, 120.000],
  ["M9", 188.888, 126.000],
  ["M9", 236.888, 66.000],
  ["M9", 236.888, 72.000],
  ["M9", 236.888, 78.000],
  ["M9", 230.888, 66.000],
  ["M9", 230.888, 72.000],
  ["M9", 230.888, 78.000],
  ["M9", 224.888, 66.000],
  ["M9", 224.888, 72.000],
  ["M9", 224.888, 78.000],
  ["M9", 236.888, 162.000],
  ["M9", 236.888, 168.000],
  ["M9", 236.888, 174.000],
  ["M9", 230.888, 162.000],
  ["M9", 230.888, 168.000],
  ["M9", 230.888, 174.000],
  ["M9", 224.888, 162.000],
  ["M9", 224.888, 168.000],
  ["M9", 224.888, 174.000],
  ["M9", 288.080, 18.000],
  ["M9", 288.080, 24.000],
  ["M9", 282.080, 18.000],
  ["M9", 282.080, 24.000],
  ["M9", 276.080, 18.000],
  ["M9", 276.080, 24.000],
  ["M9", 284.312, 114.000],
  ["M9", 284.312, 120.000],
  ["M9", 284.312, 126.000],
  ["M9", 278.312, 114.000],
  ["M9", 278.312, 120.000],
  ["M9", 278.312, 126.000],
  ["M9", 332.312, 66.000],
  ["M9", 332.312, 72.000],
  ["M9", 332.312, 78.000],
  ["M9", 326.312, 66.000],
  ["M9", 326.312, 72.000],
  ["M9", 326.312, 78.000],
  ["M9", 320.312, 66.000],
  ["M9", 320.312, 72.000],
  ["M9", 320.312, 78.000],
  ["M9", 332.312, 162.000],
  ["M9", 332.312, 168.000],
  ["M9", 332.312, 174.000],
  ["M9", 326.312, 162.000],
  ["M9", 326.312, 168.000],
  ["M9", 326.312, 174.000],
  ["M9", 320.312, 162.000],
  ["M9", 320.312, 168.000],
  ["M9", 320.312, 174.000]
]

# Bump feed points of the top, written by flow/hiz_top/pdn.tcl; signoff/hiz_top.power.toml is a copy.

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
  ["M9", 189.080, 66.000],
  ["M9", 189.080, 72.000],
  ["M9", 189.080, 78.000],
  ["M9", 183.080, 66.000],
  ["M9", 183.080, 72.000],
  ["M9", 183.080, 78.000],
  ["M9", 177.080, 66.000],
  ["M9", 177.080, 72.000],
  ["M9", 177.080, 78.000],
  ["M9", 189.080, 162.000],
  ["M9", 189.080, 168.000],
  ["M9", 189.080, 174.000],
  ["M9", 183.080, 162.000],
  ["M9", 183.080, 168.000],
  ["M9", 183.080, 174.000],
  ["M9", 177.080, 162.000],
  ["M9", 177.080, 168.000],
  ["M9", 177.080, 174.000],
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
  ["M9", 91.040, 258.000],
  ["M9", 91.040, 264.000],
  ["M9", 91.040, 270.000],
  ["M9", 85.040, 258.000],
  ["M9", 85.040, 264.000],
  ["M9", 85.040, 270.000],
  ["M9", 91.040, 354.000],
  ["M9", 91.040, 360.000],
  ["M9", 91.040, 366.000],
  ["M9", 85.040, 354.000],
  ["M9", 85.040, 360.000],
  ["M9", 85.040, 366.000],
  ["M9", 141.392, 306.000],
  ["M9", 141.392, 312.000],
  ["M9", 141.392, 318.000],
  ["M9", 135.392, 306.000],
  ["M9", 135.392, 312.000],
  ["M9", 135.392, 318.000],
  ["M9", 129.392, 306.000],
  ["M9", 129.392, 312.000],
  ["M9", 129.392, 318.000],
  ["M9", 141.392, 402.000],
  ["M9", 141.392, 408.000],
  ["M9", 141.392, 414.000],
  ["M9", 135.392, 402.000],
  ["M9", 135.392, 408.000],
  ["M9", 135.392, 414.000],
  ["M9", 129.392, 402.000],
  ["M9", 129.392, 408.000],
  ["M9", 129.392, 414.000],
  ["M9", 189.392, 258.000],
  ["M9", 189.392, 264.000],
  ["M9", 189.392, 270.000],
  ["M9", 183.392, 258.000],
  ["M9", 183.392, 264.000],
  ["M9", 183.392, 270.000],
  ["M9", 177.392, 258.000],
  ["M9", 177.392, 264.000],
  ["M9", 177.392, 270.000],
  ["M9", 189.392, 354.000],
  ["M9", 189.392, 360.000],
  ["M9", 189.392, 366.000],
  ["M9", 183.392, 354.000],
  ["M9", 183.392, 360.000],
  ["M9", 183.392, 366.000],
  ["M9", 177.392, 354.000],
  ["M9", 177.392, 360.000],
  ["M9", 177.392, 366.000],
  ["M9", 239.792, 114.000],
  ["M9", 239.792, 120.000],
  ["M9", 239.792, 126.000],
  ["M9", 233.792, 114.000],
  ["M9", 233.792, 120.000],
  ["M9", 233.792, 126.000],
  ["M9", 227.792, 114.000],
  ["M9", 227.792, 120.000],
  ["M9", 227.792, 126.000],
  ["M9", 287.792, 66.000],
  ["M9", 287.792, 72.000],
  ["M9", 287.792, 78.000],
  ["M9", 281.792, 66.000],
  ["M9", 281.792, 72.000],
  ["M9", 281.792, 78.000],
  ["M9", 275.792, 66.000],
  ["M9", 275.792, 72.000],
  ["M9", 275.792, 78.000],
  ["M9", 287.792, 162.000],
  ["M9", 287.792, 168.000],
  ["M9", 287.792, 174.000],
  ["M9", 281.792, 162.000],
  ["M9", 281.792, 168.000],
  ["M9", 281.792, 174.000],
  ["M9", 275.792, 162.000],
  ["M9", 275.792, 168.000],
  ["M9", 275.792, 174.000],
  ["M9", 332.192, 114.000],
  ["M9", 332.192, 120.000],
  ["M9", 332.192, 126.000],
  ["M9", 326.192, 114.000],
  ["M9", 326.192, 120.000],
  ["M9", 326.192, 126.000],
  ["M9", 320.192, 114.000],
  ["M9", 320.192, 120.000],
  ["M9", 320.192, 126.000],
  ["M9", 380.192, 66.000],
  ["M9", 380.192, 72.000],
  ["M9", 380.192, 78.000],
  ["M9", 374.192, 66.000],
  ["M9", 374.192, 72.000],
  ["M9", 374.192, 78.000],
  ["M9", 368.192, 66.000],
  ["M9", 368.192, 72.000],
  ["M9", 368.192, 78.000],
  ["M9", 380.192, 162.000],
  ["M9", 380.192, 168.000],
  ["M9", 380.192, 174.000],
  ["M9", 374.192, 162.000],
  ["M9", 374.192, 168.000],
  ["M9", 374.192, 174.000],
  ["M9", 368.192, 162.000],
  ["M9", 368.192, 168.000],
  ["M9", 368.192, 174.000]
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
  ["M9", 88.040, 306.000],
  ["M9", 88.040, 312.000],
  ["M9", 88.040, 318.000],
  ["M9", 82.040, 306.000],
  ["M9", 82.040, 312.000],
  ["M9", 82.040, 318.000],
  ["M9", 88.040, 402.000],
  ["M9", 88.040, 408.000],
  ["M9", 88.040, 414.000],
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
  ["M9", 144.392, 258.000],
  ["M9", 144.392, 264.000],
  ["M9", 144.392, 270.000],
  ["M9", 138.392, 258.000],
  ["M9", 138.392, 264.000],
  ["M9", 138.392, 270.000],
  ["M9", 132.392, 258.000],
  ["M9", 132.392, 264.000],
  ["M9", 132.392, 270.000],
  ["M9", 144.392, 354.000],
  ["M9", 144.392, 360.000],
  ["M9", 144.392, 366.000],
  ["M9", 138.392, 354.000],
  ["M9", 138.392, 360.000],
  ["M9", 138.392, 366.000],
  ["M9", 132.392, 354.000],
  ["M9", 132.392, 360.000],
  ["M9", 132.392, 366.000],
  ["M9", 192.080, 18.000],
  ["M9", 192.080, 24.000],
  ["M9", 192.080, 30.000],
  ["M9", 186.080, 18.000],
  ["M9", 186.080, 24.000],
  ["M9", 186.080, 30.000],
  ["M9", 180.080, 18.000],
  ["M9", 180.080, 24.000],
  ["M9", 180.080, 30.000],
  ["M9", 192.080, 114.000],
  ["M9", 192.080, 120.000],
  ["M9", 192.080, 126.000],
  ["M9", 186.080, 114.000],
  ["M9", 186.080, 120.000],
  ["M9", 186.080, 126.000],
  ["M9", 180.080, 114.000],
  ["M9", 180.080, 120.000],
  ["M9", 180.080, 126.000],
  ["M9", 186.080, 210.000],
  ["M9", 186.080, 216.000],
  ["M9", 186.080, 222.000],
  ["M9", 180.080, 210.000],
  ["M9", 180.080, 216.000],
  ["M9", 180.080, 222.000],
  ["M9", 186.392, 306.000],
  ["M9", 186.392, 312.000],
  ["M9", 186.392, 318.000],
  ["M9", 180.392, 306.000],
  ["M9", 180.392, 312.000],
  ["M9", 180.392, 318.000],
  ["M9", 186.392, 402.000],
  ["M9", 186.392, 408.000],
  ["M9", 186.392, 414.000],
  ["M9", 180.392, 402.000],
  ["M9", 180.392, 408.000],
  ["M9", 180.392, 414.000],
  ["M9", 236.792, 66.000],
  ["M9", 236.792, 72.000],
  ["M9", 236.792, 78.000],
  ["M9", 230.792, 66.000],
  ["M9", 230.792, 72.000],
  ["M9", 230.792, 78.000],
  ["M9", 224.792, 66.000],
  ["M9", 224.792, 72.000],
  ["M9", 224.792, 78.000],
  ["M9", 236.792, 162.000],
  ["M9", 236.792, 168.000],
  ["M9", 236.792, 174.000],
  ["M9", 230.792, 162.000],
  ["M9", 230.792, 168.000],
  ["M9", 230.792, 174.000],
  ["M9", 224.792, 162.000],
  ["M9", 224.792, 168.000],
  ["M9", 224.792, 174.000],
  ["M9", 288.080, 18.000],
  ["M9", 288.080, 24.000],
  ["M9", 282.080, 18.000],
  ["M9", 282.080, 24.000],
  ["M9", 276.080, 18.000],
  ["M9", 276.080, 24.000],
  ["M9", 284.792, 114.000],
  ["M9", 284.792, 120.000],
  ["M9", 284.792, 126.000],
  ["M9", 278.792, 114.000],
  ["M9", 278.792, 120.000],
  ["M9", 278.792, 126.000],
  ["M9", 272.792, 114.000],
  ["M9", 272.792, 120.000],
  ["M9", 272.792, 126.000],
  ["M9", 335.192, 66.000],
  ["M9", 335.192, 72.000],
  ["M9", 335.192, 78.000],
  ["M9", 329.192, 66.000],
  ["M9", 329.192, 72.000],
  ["M9", 329.192, 78.000],
  ["M9", 323.192, 66.000],
  ["M9", 323.192, 72.000],
  ["M9", 323.192, 78.000],
  ["M9", 335.192, 162.000],
  ["M9", 335.192, 168.000],
  ["M9", 335.192, 174.000],
  ["M9", 329.192, 162.000],
  ["M9", 329.192, 168.000],
  ["M9", 329.192, 174.000],
  ["M9", 323.192, 162.000],
  ["M9", 323.192, 168.000],
  ["M9", 323.192, 174.000],
  ["M9", 384.080, 18.000],
  ["M9", 384.080, 24.000],
  ["M9", 378.080, 18.000],
  ["M9", 378.080, 24.000],
  ["M9", 372.080, 18.000],
  ["M9", 372.080, 24.000],
  ["M9", 383.192, 114.000],
  ["M9", 383.192, 120.000],
  ["M9", 383.192, 126.000],
  ["M9", 377.192, 114.000],
  ["M9", 377.192, 120.000],
  ["M9", 377.192, 126.000],
  ["M9", 371.192, 114.000],
  ["M9", 371.192, 120.000],
  ["M9", 371.192, 126.000]
]

# Bump feed points of the top, written by flow/hiz_top/pdn.tcl; signoff/hiz_top.power.toml is a copy.

[power]
sources.VDD = [
  ["M9", 27.080, 18.000],
  ["M9", 27.080, 24.000],
  ["M9", 27.080, 30.000],
  ["M9", 21.080, 18.000],
  ["M9", 21.080, 24.000],
  ["M9", 21.080, 30.000],
  ["M9", 15.080, 18.000],
  ["M9", 15.080, 24.000],
  ["M9", 15.080, 30.000],
  ["M9", 27.080, 114.000],
  ["M9", 27.080, 120.000],
  ["M9", 27.080, 126.000],
  ["M9", 21.080, 114.000],
  ["M9", 21.080, 120.000],
  ["M9", 21.080, 126.000],
  ["M9", 15.080, 114.000],
  ["M9", 15.080, 120.000],
  ["M9", 15.080, 126.000],
  ["M9", 27.080, 210.000],
  ["M9", 27.080, 216.000],
  ["M9", 27.080, 222.000],
  ["M9", 21.080, 210.000],
  ["M9", 21.080, 216.000],
  ["M9", 21.080, 222.000],
  ["M9", 15.080, 210.000],
  ["M9", 15.080, 216.000],
  ["M9", 15.080, 222.000],
  ["M9", 75.080, 66.000],
  ["M9", 75.080, 72.000],
  ["M9", 75.080, 78.000],
  ["M9", 69.080, 66.000],
  ["M9", 69.080, 72.000],
  ["M9", 69.080, 78.000],
  ["M9", 63.080, 66.000],
  ["M9", 63.080, 72.000],
  ["M9", 63.080, 78.000],
  ["M9", 75.080, 162.000],
  ["M9", 75.080, 168.000],
  ["M9", 75.080, 174.000],
  ["M9", 69.080, 162.000],
  ["M9", 69.080, 168.000],
  ["M9", 69.080, 174.000],
  ["M9", 63.080, 162.000],
  ["M9", 63.080, 168.000],
  ["M9", 63.080, 174.000],
  ["M9", 123.080, 18.000],
  ["M9", 123.080, 24.000],
  ["M9", 123.080, 30.000],
  ["M9", 117.080, 18.000],
  ["M9", 117.080, 24.000],
  ["M9", 117.080, 30.000],
  ["M9", 111.080, 18.000],
  ["M9", 111.080, 24.000],
  ["M9", 111.080, 30.000],
  ["M9", 123.080, 114.000],
  ["M9", 123.080, 120.000],
  ["M9", 123.080, 126.000],
  ["M9", 117.080, 114.000],
  ["M9", 117.080, 120.000],
  ["M9", 117.080, 126.000],
  ["M9", 111.080, 114.000],
  ["M9", 111.080, 120.000],
  ["M9", 111.080, 126.000],
  ["M9", 123.080, 210.000],
  ["M9", 123.080, 216.000],
  ["M9", 123.080, 222.000],
  ["M9", 117.080, 210.000],
  ["M9", 117.080, 216.000],
  ["M9", 117.080, 222.000],
  ["M9", 111.080, 210.000],
  ["M9", 111.080, 216.000],
  ["M9", 111.080, 222.000],
  ["M9", 171.080, 66.000],
  ["M9", 171.080, 72.000],
  ["M9", 171.080, 78.000],
  ["M9", 165.080, 66.000],
  ["M9", 165.080, 72.000],
  ["M9", 165.080, 78.000],
  ["M9", 159.080, 66.000],
  ["M9", 159.080, 72.000],
  ["M9", 159.080, 78.000],
  ["M9", 171.080, 162.000],
  ["M9", 171.080, 168.000],
  ["M9", 171.080, 174.000],
  ["M9", 165.080, 162.000],
  ["M9", 165.080, 168.000],
  ["M9", 165.080, 174.000],
  ["M9", 159.080, 162.000],
  ["M9", 159.080, 168.000],
  ["M9", 159.080, 174.000],
  ["M9", 219.080, 18.000],
  ["M9", 219.080, 24.000],
  ["M9", 213.080, 18.000],
  ["M9", 213.080, 24.000],
  ["M9", 207.080, 18.000],
  ["M9", 207.080, 24.000],
  ["M9", 315.080, 18.000],
  ["M9", 315.080, 24.000],
  ["M9", 309.080, 18.000],
  ["M9", 309.080, 24.000],
  ["M9", 303.080, 18.000],
  ["M9", 303.080, 24.000]
]
sources.VDD_SW = [
  ["M9", 31.040, 306.000],
  ["M9", 31.040, 312.000],
  ["M9", 31.040, 318.000],
  ["M9", 25.040, 306.000],
  ["M9", 25.040, 312.000],
  ["M9", 25.040, 318.000],
  ["M9", 19.040, 306.000],
  ["M9", 19.040, 312.000],
  ["M9", 19.040, 318.000],
  ["M9", 31.040, 402.000],
  ["M9", 31.040, 408.000],
  ["M9", 31.040, 414.000],
  ["M9", 25.040, 402.000],
  ["M9", 25.040, 408.000],
  ["M9", 25.040, 414.000],
  ["M9", 19.040, 402.000],
  ["M9", 19.040, 408.000],
  ["M9", 19.040, 414.000],
  ["M9", 79.040, 258.000],
  ["M9", 79.040, 264.000],
  ["M9", 79.040, 270.000],
  ["M9", 73.040, 258.000],
  ["M9", 73.040, 264.000],
  ["M9", 73.040, 270.000],
  ["M9", 67.040, 258.000],
  ["M9", 67.040, 264.000],
  ["M9", 67.040, 270.000],
  ["M9", 79.040, 354.000],
  ["M9", 79.040, 360.000],
  ["M9", 79.040, 366.000],
  ["M9", 73.040, 354.000],
  ["M9", 73.040, 360.000],
  ["M9", 73.040, 366.000],
  ["M9", 67.040, 354.000],
  ["M9", 67.040, 360.000],
  ["M9", 67.040, 366.000],
  ["M9", 123.392, 306.000],
  ["M9", 123.392, 312.000],
  ["M9", 123.392, 318.000],
  ["M9", 117.392, 306.000],
  ["M9", 117.392, 312.000],
  ["M9", 117.392, 318.000],
  ["M9", 111.392, 306.000],
  ["M9", 111.392, 312.000],
  ["M9", 111.392, 318.000],
  ["M9", 123.392, 402.000],
  ["M9", 123.392, 408.000],
  ["M9", 123.392, 414.000],
  ["M9", 117.392, 402.000],
  ["M9", 117.392, 408.000],
  ["M9", 117.392, 414.000],
  ["M9", 111.392, 402.000],
  ["M9", 111.392, 408.000],
  ["M9", 111.392, 414.000],
  ["M9", 171.392, 258.000],
  ["M9", 171.392, 264.000],
  ["M9", 171.392, 270.000],
  ["M9", 165.392, 258.000],
  ["M9", 165.392, 264.000],
  ["M9", 165.392, 270.000],
  ["M9", 159.392, 258.000],
  ["M9", 159.392, 264.000],
  ["M9", 159.392, 270.000],
  ["M9", 171.392, 354.000],
  ["M9", 171.392, 360.000],
  ["M9", 171.392, 366.000],
  ["M9", 165.392, 354.000],
  ["M9", 165.392, 360.000],
  ["M9", 165.392, 366.000],
  ["M9", 159.392, 354.000],
  ["M9", 159.392, 360.000],
  ["M9", 159.392, 366.000],
  ["M9", 221.792, 114.000],
  ["M9", 221.792, 120.000],
  ["M9", 221.792, 126.000],
  ["M9", 215.792, 114.000],
  ["M9", 215.792, 120.000],
  ["M9", 215.792, 126.000],
  ["M9", 209.792, 114.000],
  ["M9", 209.792, 120.000],
  ["M9", 209.792, 126.000],
  ["M9", 269.792, 66.000],
  ["M9", 269.792, 72.000],
  ["M9", 269.792, 78.000],
  ["M9", 263.792, 66.000],
  ["M9", 263.792, 72.000],
  ["M9", 263.792, 78.000],
  ["M9", 257.792, 66.000],
  ["M9", 257.792, 72.000],
  ["M9", 257.792, 78.000],
  ["M9", 269.792, 162.000],
  ["M9", 269.792, 168.000],
  ["M9", 269.792, 174.000],
  ["M9", 263.792, 162.000],
  ["M9", 263.792, 168.000],
  ["M9", 263.792, 174.000],
  ["M9", 257.792, 162.000],
  ["M9", 257.792, 168.000],
  ["M9", 257.792, 174.000],
  ["M9", 320.192, 114.000],
  ["M9", 320.192, 120.000],
  ["M9", 320.192, 126.000],
  ["M9", 314.192, 114.000],
  ["M9", 314.192, 120.000],
  ["M9", 314.192, 126.000],
  ["M9", 308.192, 114.000],
  ["M9", 308.192, 120.000],
  ["M9", 308.192, 126.000],
  ["M9", 368.192, 66.000],
  ["M9", 368.192, 72.000],
  ["M9", 368.192, 78.000],
  ["M9", 362.192, 66.000],
  ["M9", 362.192, 72.000],
  ["M9", 362.192, 78.000],
  ["M9", 356.192, 66.000],
  ["M9", 356.192, 72.000],
  ["M9", 356.192, 78.000],
  ["M9", 368.192, 162.000],
  ["M9", 368.192, 168.000],
  ["M9", 368.192, 174.000],
  ["M9", 362.192, 162.000],
  ["M9", 362.192, 168.000],
  ["M9", 362.192, 174.000],
  ["M9", 356.192, 162.000],
  ["M9", 356.192, 168.000],
  ["M9", 356.192, 174.000]
]
sources.VSS = [
  ["M9", 30.080, 66.000],
  ["M9", 30.080, 72.000],
  ["M9", 30.080, 78.000],
  ["M9", 24.080, 66.000],
  ["M9", 24.080, 72.000],
  ["M9", 24.080, 78.000],
  ["M9", 18.080, 66.000],
  ["M9", 18.080, 72.000],
  ["M9", 18.080, 78.000],
  ["M9", 30.080, 162.000],
  ["M9", 30.080, 168.000],
  ["M9", 30.080, 174.000],
  ["M9", 24.080, 162.000],
  ["M9", 24.080, 168.000],
  ["M9", 24.080, 174.000],
  ["M9", 18.080, 162.000],
  ["M9", 18.080, 168.000],
  ["M9", 18.080, 174.000],
  ["M9", 28.040, 258.000],
  ["M9", 28.040, 264.000],
  ["M9", 28.040, 270.000],
  ["M9", 22.040, 258.000],
  ["M9", 22.040, 264.000],
  ["M9", 22.040, 270.000],
  ["M9", 16.040, 258.000],
  ["M9", 16.040, 264.000],
  ["M9", 16.040, 270.000],
  ["M9", 28.040, 354.000],
  ["M9", 28.040, 360.000],
  ["M9", 28.040, 366.000],
  ["M9", 22.040, 354.000],
  ["M9", 22.040, 360.000],
  ["M9", 22.040, 366.000],
  ["M9", 16.040, 354.000],
  ["M9", 16.040, 360.000],
  ["M9", 16.040, 366.000],
  ["M9", 78.080, 18.000],
  ["M9", 78.080, 24.000],
  ["M9", 78.080, 30.000],
  ["M9", 72.080, 18.000],
  ["M9", 72.080, 24.000],
  ["M9", 72.080, 30.000],
  ["M9", 66.080, 18.000],
  ["M9", 66.080, 24.000],
  ["M9", 66.080, 30.000],
  ["M9", 78.080, 114.000],
  ["M9", 78.080, 120.000],
  ["M9", 78.080, 126.000],
  ["M9", 72.080, 114.000],
  ["M9", 72.080, 120.000],
  ["M9", 72.080, 126.000],
  ["M9", 66.080, 114.000],
  ["M9", 66.080, 120.000],
  ["M9", 66.080, 126.000],
  ["M9", 78.080, 210.000],
  ["M9", 78.080, 216.000],
  ["M9", 78.080, 222.000],
  ["M9", 72.080, 210.000],
  ["M9", 72.080, 216.000],
  ["M9", 72.080, 222.000],
  ["M9", 66.080, 210.000],
  ["M9", 66.080, 216.000],
  ["M9", 66.080, 222.000],
  ["M9", 76.040, 306.000],
  ["M9", 76.040, 312.000],
  ["M9", 76.040, 318.000],
  ["M9", 70.040, 306.000],
  ["M9", 70.040, 312.000],
  ["M9", 70.040, 318.000],
  ["M9", 64.040, 306.000],
  ["M9", 64.040, 312.000],
  ["M9", 64.040, 318.000],
  ["M9", 76.040, 402.000],
  ["M9", 76.040, 408.000],
  ["M9", 76.040, 414.000],
  ["M9", 70.040, 402.000],
  ["M9", 70.040, 408.000],
  ["M9", 70.040, 414.000],
  ["M9", 64.040, 402.000],
  ["M9", 64.040, 408.000],
  ["M9", 64.040, 414.000],
  ["M9", 126.080, 66.000],
  ["M9", 126.080, 72.000],
  ["M9", 126.080, 78.000],
  ["M9", 120.080, 66.000],
  ["M9", 120.080, 72.000],
  ["M9", 120.080, 78.000],
  ["M9", 114.080, 66.000],
  ["M9", 114.080, 72.000],
  ["M9", 114.080, 78.000],
  ["M9", 126.080, 162.000],
  ["M9", 126.080, 168.000],
  ["M9", 126.080, 174.000],
  ["M9", 120.080, 162.000],
  ["M9", 120.080, 168.000],
  ["M9", 120.080, 174.000],
  ["M9", 114.080, 162.000],
  ["M9", 114.080, 168.000],
  ["M9", 114.080, 174.000],
  ["M9", 126.392, 258.000],
  ["M9", 126.392, 264.000],
  ["M9", 126.392, 270.000],
  ["M9", 120.392, 258.000],
  ["M9", 120.392, 264.000],
  ["M9", 120.392, 270.000],
  ["M9", 114.392, 258.000],
  ["M9", 114.392, 264.000],
  ["M9", 114.392, 270.000],
  ["M9", 126.392, 354.000],
  ["M9", 126.392, 360.000],
  ["M9", 126.392, 366.000],
  ["M9", 120.392, 354.000],
  ["M9", 120.392, 360.000],
  ["M9", 120.392, 366.000],
  ["M9", 114.392, 354.000],
  ["M9", 114.392, 360.000],
  ["M9", 114.392, 366.000],
  ["M9", 174.080, 18.000],
  ["M9", 174.080, 24.000],
  ["M9", 174.080, 30.000],
  ["M9", 168.080, 18.000],
  ["M9", 168.080, 24.000],
  ["M9", 168.080, 30.000],
  ["M9", 162.080, 18.000],
  ["M9", 162.080, 24.000],
  ["M9", 162.080, 30.000],
  ["M9", 174.080, 114.000],
  ["M9", 174.080, 120.000],
  ["M9", 174.080, 126.000],
  ["M9", 168.080, 114.000],
  ["M9", 168.080, 120.000],
  ["M9", 168.080, 126.000],
  ["M9", 162.080, 114.000],
  ["M9", 162.080, 120.000],
  ["M9", 162.080, 126.000],
  ["M9", 174.080, 210.000],
  ["M9", 174.080, 216.000],
  ["M9", 174.080, 222.000],
  ["M9", 168.080, 210.000],
  ["M9", 168.080, 216.000],
  ["M9", 168.080, 222.000],
  ["M9", 162.080, 210.000],
  ["M9", 162.080, 216.000],
  ["M9", 162.080, 222.000],
  ["M9", 174.392, 306.000],
  ["M9", 174.392, 312.000],
  ["M9", 174.392, 318.000],
  ["M9", 168.392, 306.000],
  ["M9", 168.392, 312.000],
  ["M9", 168.392, 318.000],
  ["M9", 162.392, 306.000],
  ["M9", 162.392, 312.000],
  ["M9", 162.392, 318.000],
  ["M9", 174.392, 402.000],
  ["M9", 174.392, 408.000],
  ["M9", 174.392, 414.000],
  ["M9", 168.392, 402.000],
  ["M9", 168.392, 408.000],
  ["M9", 168.392, 414.000],
  ["M9", 162.392, 402.000],
  ["M9", 162.392, 408.000],
  ["M9", 162.392, 414.000],
  ["M9", 224.792, 66.000],
  ["M9", 224.792, 72.000],
  ["M9", 224.792, 78.000],
  ["M9", 218.792, 66.000],
  ["M9", 218.792, 72.000],
  ["M9", 218.792, 78.000],
  ["M9", 212.792, 66.000],
  ["M9", 212.792, 72.000],
  ["M9", 212.792, 78.000],
  ["M9", 224.792, 162.000],
  ["M9", 224.792, 168.000],
  ["M9", 224.792, 174.000],
  ["M9", 218.792, 162.000],
  ["M9", 218.792, 168.000],
  ["M9", 218.792, 174.000],
  ["M9", 212.792, 162.000],
  ["M9", 212.792, 168.000],
  ["M9", 212.792, 174.000],
  ["M9", 270.080, 18.000],
  ["M9", 270.080, 24.000],
  ["M9", 264.080, 18.000],
  ["M9", 264.080, 24.000],
  ["M9", 258.080, 18.000],
  ["M9", 258.080, 24.000],
  ["M9", 272.792, 114.000],
  ["M9", 272.792, 120.000],
  ["M9", 272.792, 126.000],
  ["M9", 266.792, 114.000],
  ["M9", 266.792, 120.000],
  ["M9", 266.792, 126.000],
  ["M9", 260.792, 114.000],
  ["M9", 260.792, 120.000],
  ["M9", 260.792, 126.000],
  ["M9", 317.192, 66.000],
  ["M9", 317.192, 72.000],
  ["M9", 317.192, 78.000],
  ["M9", 311.192, 66.000],
  ["M9", 311.192, 72.000],
  ["M9", 311.192, 78.000],
  ["M9", 305.192, 66.000],
  ["M9", 305.192, 72.000],
  ["M9", 305.192, 78.000],
  ["M9", 317.192, 162.000],
  ["M9", 317.192, 168.000],
  ["M9", 317.192, 174.000],
  ["M9", 311.192, 162.000],
  ["M9", 311.192, 168.000],
  ["M9", 311.192, 174.000],
  ["M9", 305.192, 162.000],
  ["M9", 305.192, 168.000],
  ["M9", 305.192, 174.000],
  ["M9", 366.080, 18.000],
  ["M9", 366.080, 24.000],
  ["M9", 360.080, 18.000],
  ["M9", 360.080, 24.000],
  ["M9", 354.080, 18.000],
  ["M9", 354.080, 24.000],
  ["M9", 365.192, 114.000],
  ["M9", 365.192, 120.000],
  ["M9", 365.192, 126.000],
  ["M9", 359.192, 114.000],
  ["M9", 359.192, 120.000],
  ["M9", 359.192, 126.000],
  ["M9", 353.192, 114.000],
  ["M9", 353.192, 120.000],
  ["M9", 353.192, 126.000]
]

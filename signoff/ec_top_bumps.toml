# ============================================================================
# ec_top_bumps.toml  Bump feed points, written by flow/bumps_top.tcl
# ============================================================================
# 15 x 5 bumps on a 50 um pitch, 16 um pads, from 3_pdn.odb
[power.sources]
VDD = [
  ["M9", 21.360, 5.168],
  ["M9", 21.360, 9.168],
  ["M9", 21.360, 13.168],
  ["M9", 21.360, 17.168],
  ["M9", 14.960, 5.168],
  ["M9", 14.960, 9.168],
  ["M9", 14.960, 13.168],
  ["M9", 14.960, 17.168],
  ["M9", 8.560, 5.168],
  ["M9", 8.560, 9.168],
  ["M9", 8.560, 13.168],
  ["M9", 8.560, 17.168],
  ["M9", 123.760, 5.168],
  ["M9", 123.760, 9.168],
  ["M9", 123.760, 13.168],
  ["M9", 123.760, 17.168],
  ["M9", 117.360, 5.168],
  ["M9", 117.360, 9.168],
  ["M9", 117.360, 13.168],
  ["M9", 117.360, 17.168],
  ["M9", 110.960, 5.168],
  ["M9", 110.960, 9.168],
  ["M9", 110.960, 13.168],
  ["M9", 110.960, 17.168],
  ["M9", 219.760, 5.168],
  ["M9", 219.760, 9.168],
  ["M9", 219.760, 13.168],
  ["M9", 219.760, 17.168],
  ["M9", 213.360, 5.168],
  ["M9", 213.360, 9.168],
  ["M9", 213.360, 13.168],
  ["M9", 213.360, 17.168],
  ["M9", 322.160, 5.168],
  ["M9", 322.160, 9.168],
  ["M9", 322.160, 13.168],
  ["M9", 322.160, 17.168],
  ["M9", 315.760, 5.168],
  ["M9", 315.760, 9.168],
  ["M9", 315.760, 13.168],
  ["M9", 315.760, 17.168],
  ["M9", 309.360, 5.168],
  ["M9", 309.360, 9.168],
  ["M9", 309.360, 13.168],
  ["M9", 309.360, 17.168],
  ["M9", 418.160, 5.168],
  ["M9", 418.160, 9.168],
  ["M9", 418.160, 13.168],
  ["M9", 418.160, 17.168],
  ["M9", 411.760, 5.168],
  ["M9", 411.760, 9.168],
  ["M9", 411.760, 13.168],
  ["M9", 411.760, 17.168],
  ["M9", 520.560, 5.168],
  ["M9", 520.560, 9.168],
  ["M9", 520.560, 13.168],
  ["M9", 520.560, 17.168],
  ["M9", 514.160, 5.168],
  ["M9", 514.160, 9.168],
  ["M9", 514.160, 13.168],
  ["M9", 514.160, 17.168],
  ["M9", 622.960, 5.168],
  ["M9", 622.960, 9.168],
  ["M9", 622.960, 13.168],
  ["M9", 622.960, 17.168],
  ["M9", 616.560, 5.168],
  ["M9", 616.560, 9.168],
  ["M9", 616.560, 13.168],
  ["M9", 616.560, 17.168],
  ["M9", 610.160, 5.168],
  ["M9", 610.160, 9.168],
  ["M9", 610.160, 13.168],
  ["M9", 610.160, 17.168],
  ["M9", 718.960, 5.168],
  ["M9", 718.960, 9.168],
  ["M9", 718.960, 13.168],
  ["M9", 718.960, 17.168],
  ["M9", 712.560, 5.168],
  ["M9", 712.560, 9.168],
  ["M9", 712.560, 13.168],
  ["M9", 712.560, 17.168],
  ["M9", 72.560, 55.168],
  ["M9", 72.560, 59.168],
  ["M9", 72.560, 63.168],
  ["M9", 72.560, 67.168],
  ["M9", 66.160, 55.168],
  ["M9", 66.160, 59.168],
  ["M9", 66.160, 63.168],
  ["M9", 66.160, 67.168],
  ["M9", 59.760, 55.168],
  ["M9", 59.760, 59.168],
  ["M9", 59.760, 63.168],
  ["M9", 59.760, 67.168],
  ["M9", 168.560, 55.168],
  ["M9", 168.560, 59.168],
  ["M9", 168.560, 63.168],
  ["M9", 168.560, 67.168],
  ["M9", 162.160, 55.168],
  ["M9", 162.160, 59.168],
  ["M9", 162.160, 63.168],
  ["M9", 162.160, 67.168],
  ["M9", 270.960, 55.168],
  ["M9", 270.960, 59.168],
  ["M9", 270.960, 63.168],
  ["M9", 270.960, 67.168],
  ["M9", 264.560, 55.168],
  ["M9", 264.560, 59.168],
  ["M9", 264.560, 63.168],
  ["M9", 264.560, 67.168],
  ["M9", 373.360, 55.168],
  ["M9", 373.360, 59.168],
  ["M9", 373.360, 63.168],
  ["M9", 373.360, 67.168],
  ["M9", 366.960, 55.168],
  ["M9", 366.960, 59.168],
  ["M9", 366.960, 63.168],
  ["M9", 366.960, 67.168],
  ["M9", 360.560, 55.168],
  ["M9", 360.560, 59.168],
  ["M9", 360.560, 63.168],
  ["M9", 360.560, 67.168],
  ["M9", 469.360, 55.168],
  ["M9", 469.360, 59.168],
  ["M9", 469.360, 63.168],
  ["M9", 469.360, 67.168],
  ["M9", 462.960, 55.168],
  ["M9", 462.960, 59.168],
  ["M9", 462.960, 63.168],
  ["M9", 462.960, 67.168],
  ["M9", 571.760, 55.168],
  ["M9", 571.760, 59.168],
  ["M9", 571.760, 63.168],
  ["M9", 571.760, 67.168],
  ["M9", 565.360, 55.168],
  ["M9", 565.360, 59.168],
  ["M9", 565.360, 63.168],
  ["M9", 565.360, 67.168],
  ["M9", 558.960, 55.168],
  ["M9", 558.960, 59.168],
  ["M9", 558.960, 63.168],
  ["M9", 558.960, 67.168],
  ["M9", 674.160, 55.168],
  ["M9", 674.160, 59.168],
  ["M9", 674.160, 63.168],
  ["M9", 674.160, 67.168],
  ["M9", 667.760, 55.168],
  ["M9", 667.760, 59.168],
  ["M9", 667.760, 63.168],
  ["M9", 667.760, 67.168],
  ["M9", 661.360, 55.168],
  ["M9", 661.360, 59.168],
  ["M9", 661.360, 63.168],
  ["M9", 661.360, 67.168],
  ["M9", 21.360, 105.168],
  ["M9", 21.360, 109.168],
  ["M9", 21.360, 113.168],
  ["M9", 21.360, 117.168],
  ["M9", 14.960, 105.168],
  ["M9", 14.960, 109.168],
  ["M9", 14.960, 113.168],
  ["M9", 14.960, 117.168],
  ["M9", 8.560, 105.168],
  ["M9", 8.560, 109.168],
  ["M9", 8.560, 113.168],
  ["M9", 8.560, 117.168],
  ["M9", 123.760, 105.168],
  ["M9", 123.760, 109.168],
  ["M9", 123.760, 113.168],
  ["M9", 123.760, 117.168],
  ["M9", 117.360, 105.168],
  ["M9", 117.360, 109.168],
  ["M9", 117.360, 113.168],
  ["M9", 117.360, 117.168],
  ["M9", 110.960, 105.168],
  ["M9", 110.960, 109.168],
  ["M9", 110.960, 113.168],
  ["M9", 110.960, 117.168],
  ["M9", 219.760, 105.168],
  ["M9", 219.760, 109.168],
  ["M9", 219.760, 113.168],
  ["M9", 219.760, 117.168],
  ["M9", 213.360, 105.168],
  ["M9", 213.360, 109.168],
  ["M9", 213.360, 113.168],
  ["M9", 213.360, 117.168],
  ["M9", 322.160, 105.168],
  ["M9", 322.160, 109.168],
  ["M9", 322.160, 113.168],
  ["M9", 322.160, 117.168],
  ["M9", 315.760, 105.168],
  ["M9", 315.760, 109.168],
  ["M9", 315.760, 113.168],
  ["M9", 315.760, 117.168],
  ["M9", 309.360, 105.168],
  ["M9", 309.360, 109.168],
  ["M9", 309.360, 113.168],
  ["M9", 309.360, 117.168],
  ["M9", 418.160, 105.168],
  ["M9", 418.160, 109.168],
  ["M9", 418.160, 113.168],
  ["M9", 418.160, 117.168],
  ["M9", 411.760, 105.168],
  ["M9", 411.760, 109.168],
  ["M9", 411.760, 113.168],
  ["M9", 411.760, 117.168],
  ["M9", 520.560, 105.168],
  ["M9", 520.560, 109.168],
  ["M9", 520.560, 113.168],
  ["M9", 520.560, 117.168],
  ["M9", 514.160, 105.168],
  ["M9", 514.160, 109.168],
  ["M9", 514.160, 113.168],
  ["M9", 514.160, 117.168],
  ["M9", 622.960, 105.168],
  ["M9", 622.960, 109.168],
  ["M9", 622.960, 113.168],
  ["M9", 622.960, 117.168],
  ["M9", 616.560, 105.168],
  ["M9", 616.560, 109.168],
  ["M9", 616.560, 113.168],
  ["M9", 616.560, 117.168],
  ["M9", 610.160, 105.168],
  ["M9", 610.160, 109.168],
  ["M9", 610.160, 113.168],
  ["M9", 610.160, 117.168],
  ["M9", 718.960, 105.168],
  ["M9", 718.960, 109.168],
  ["M9", 718.960, 113.168],
  ["M9", 718.960, 117.168],
  ["M9", 712.560, 105.168],
  ["M9", 712.560, 109.168],
  ["M9", 712.560, 113.168],
  ["M9", 712.560, 117.168],
  ["M9", 72.560, 155.168],
  ["M9", 72.560, 159.168],
  ["M9", 72.560, 163.168],
  ["M9", 72.560, 167.168],
  ["M9", 66.160, 155.168],
  ["M9", 66.160, 159.168],
  ["M9", 66.160, 163.168],
  ["M9", 66.160, 167.168],
  ["M9", 59.760, 155.168],
  ["M9", 59.760, 159.168],
  ["M9", 59.760, 163.168],
  ["M9", 59.760, 167.168],
  ["M9", 168.560, 155.168],
  ["M9", 168.560, 159.168],
  ["M9", 168.560, 163.168],
  ["M9", 168.560, 167.168],
  ["M9", 162.160, 155.168],
  ["M9", 162.160, 159.168],
  ["M9", 162.160, 163.168],
  ["M9", 162.160, 167.168],
  ["M9", 270.960, 155.168],
  ["M9", 270.960, 159.168],
  ["M9", 270.960, 163.168],
  ["M9", 270.960, 167.168],
  ["M9", 264.560, 155.168],
  ["M9", 264.560, 159.168],
  ["M9", 264.560, 163.168],
  ["M9", 264.560, 167.168],
  ["M9", 373.360, 155.168],
  ["M9", 373.360, 159.168],
  ["M9", 373.360, 163.168],
  ["M9", 373.360, 167.168],
  ["M9", 366.960, 155.168],
  ["M9", 366.960, 159.168],
  ["M9", 366.960, 163.168],
  ["M9", 366.960, 167.168],
  ["M9", 360.560, 155.168],
  ["M9", 360.560, 159.168],
  ["M9", 360.560, 163.168],
  ["M9", 360.560, 167.168],
  ["M9", 469.360, 155.168],
  ["M9", 469.360, 159.168],
  ["M9", 469.360, 163.168],
  ["M9", 469.360, 167.168],
  ["M9", 462.960, 155.168],
  ["M9", 462.960, 159.168],
  ["M9", 462.960, 163.168],
  ["M9", 462.960, 167.168],
  ["M9", 571.760, 155.168],
  ["M9", 571.760, 159.168],
  ["M9", 571.760, 163.168],
  ["M9", 571.760, 167.168],
  ["M9", 565.360, 155.168],
  ["M9", 565.360, 159.168],
  ["M9", 565.360, 163.168],
  ["M9", 565.360, 167.168],
  ["M9", 558.960, 155.168],
  ["M9", 558.960, 159.168],
  ["M9", 558.960, 163.168],
  ["M9", 558.960, 167.168],
  ["M9", 674.160, 155.168],
  ["M9", 674.160, 159.168],
  ["M9", 674.160, 163.168],
  ["M9", 674.160, 167.168],
  ["M9", 667.760, 155.168],
  ["M9", 667.760, 159.168],
  ["M9", 667.760, 163.168],
  ["M9", 667.760, 167.168],
  ["M9", 661.360, 155.168],
  ["M9", 661.360, 159.168],
  ["M9", 661.360, 163.168],
  ["M9", 661.360, 167.168],
  ["M9", 21.360, 205.168],
  ["M9", 21.360, 209.168],
  ["M9", 21.360, 213.168],
  ["M9", 21.360, 217.168],
  ["M9", 14.960, 205.168],
  ["M9", 14.960, 209.168],
  ["M9", 14.960, 213.168],
  ["M9", 14.960, 217.168],
  ["M9", 8.560, 205.168],
  ["M9", 8.560, 209.168],
  ["M9", 8.560, 213.168],
  ["M9", 8.560, 217.168],
  ["M9", 123.760, 205.168],
  ["M9", 123.760, 209.168],
  ["M9", 123.760, 213.168],
  ["M9", 123.760, 217.168],
  ["M9", 117.360, 205.168],
  ["M9", 117.360, 209.168],
  ["M9", 117.360, 213.168],
  ["M9", 117.360, 217.168],
  ["M9", 110.960, 205.168],
  ["M9", 110.960, 209.168],
  ["M9", 110.960, 213.168],
  ["M9", 110.960, 217.168],
  ["M9", 219.760, 205.168],
  ["M9", 219.760, 209.168],
  ["M9", 219.760, 213.168],
  ["M9", 219.760, 217.168],
  ["M9", 213.360, 205.168],
  ["M9", 213.360, 209.168],
  ["M9", 213.360, 213.168],
  ["M9", 213.360, 217.168],
  ["M9", 322.160, 205.168],
  ["M9", 322.160, 209.168],
  ["M9", 322.160, 213.168],
  ["M9", 322.160, 217.168],
  ["M9", 315.760, 205.168],
  ["M9", 315.760, 209.168],
  ["M9", 315.760, 213.168],
  ["M9", 315.760, 217.168],
  ["M9", 309.360, 205.168],
  ["M9", 309.360, 209.168],
  ["M9", 309.360, 213.168],
  ["M9", 309.360, 217.168],
  ["M9", 418.160, 205.168],
  ["M9", 418.160, 209.168],
  ["M9", 418.160, 213.168],
  ["M9", 418.160, 217.168],
  ["M9", 411.760, 205.168],
  ["M9", 411.760, 209.168],
  ["M9", 411.760, 213.168],
  ["M9", 411.760, 217.168],
  ["M9", 520.560, 205.168],
  ["M9", 520.560, 209.168],
  ["M9", 520.560, 213.168],
  ["M9", 520.560, 217.168],
  ["M9", 514.160, 205.168],
  ["M9", 514.160, 209.168],
  ["M9", 514.160, 213.168],
  ["M9", 514.160, 217.168],
  ["M9", 622.960, 205.168],
  ["M9", 622.960, 209.168],
  ["M9", 622.960, 213.168],
  ["M9", 622.960, 217.168],
  ["M9", 616.560, 205.168],
  ["M9", 616.560, 209.168],
  ["M9", 616.560, 213.168],
  ["M9", 616.560, 217.168],
  ["M9", 610.160, 205.168],
  ["M9", 610.160, 209.168],
  ["M9", 610.160, 213.168],
  ["M9", 610.160, 217.168],
  ["M9", 718.960, 205.168],
  ["M9", 718.960, 209.168],
  ["M9", 718.960, 213.168],
  ["M9", 718.960, 217.168],
  ["M9", 712.560, 205.168],
  ["M9", 712.560, 209.168],
  ["M9", 712.560, 213.168],
  ["M9", 712.560, 217.168],
]
VSS = [
  ["M9", 69.360, 5.168],
  ["M9", 69.360, 9.168],
  ["M9", 69.360, 13.168],
  ["M9", 69.360, 17.168],
  ["M9", 62.960, 5.168],
  ["M9", 62.960, 9.168],
  ["M9", 62.960, 13.168],
  ["M9", 62.960, 17.168],
  ["M9", 171.760, 5.168],
  ["M9", 171.760, 9.168],
  ["M9", 171.760, 13.168],
  ["M9", 171.760, 17.168],
  ["M9", 165.360, 5.168],
  ["M9", 165.360, 9.168],
  ["M9", 165.360, 13.168],
  ["M9", 165.360, 17.168],
  ["M9", 158.960, 5.168],
  ["M9", 158.960, 9.168],
  ["M9", 158.960, 13.168],
  ["M9", 158.960, 17.168],
  ["M9", 274.160, 5.168],
  ["M9", 274.160, 9.168],
  ["M9", 274.160, 13.168],
  ["M9", 274.160, 17.168],
  ["M9", 267.760, 5.168],
  ["M9", 267.760, 9.168],
  ["M9", 267.760, 13.168],
  ["M9", 267.760, 17.168],
  ["M9", 261.360, 5.168],
  ["M9", 261.360, 9.168],
  ["M9", 261.360, 13.168],
  ["M9", 261.360, 17.168],
  ["M9", 370.160, 5.168],
  ["M9", 370.160, 9.168],
  ["M9", 370.160, 13.168],
  ["M9", 370.160, 17.168],
  ["M9", 363.760, 5.168],
  ["M9", 363.760, 9.168],
  ["M9", 363.760, 13.168],
  ["M9", 363.760, 17.168],
  ["M9", 472.560, 5.168],
  ["M9", 472.560, 9.168],
  ["M9", 472.560, 13.168],
  ["M9", 472.560, 17.168],
  ["M9", 466.160, 5.168],
  ["M9", 466.160, 9.168],
  ["M9", 466.160, 13.168],
  ["M9", 466.160, 17.168],
  ["M9", 459.760, 5.168],
  ["M9", 459.760, 9.168],
  ["M9", 459.760, 13.168],
  ["M9", 459.760, 17.168],
  ["M9", 568.560, 5.168],
  ["M9", 568.560, 9.168],
  ["M9", 568.560, 13.168],
  ["M9", 568.560, 17.168],
  ["M9", 562.160, 5.168],
  ["M9", 562.160, 9.168],
  ["M9", 562.160, 13.168],
  ["M9", 562.160, 17.168],
  ["M9", 670.960, 5.168],
  ["M9", 670.960, 9.168],
  ["M9", 670.960, 13.168],
  ["M9", 670.960, 17.168],
  ["M9", 664.560, 5.168],
  ["M9", 664.560, 9.168],
  ["M9", 664.560, 13.168],
  ["M9", 664.560, 17.168],
  ["M9", 18.160, 55.168],
  ["M9", 18.160, 59.168],
  ["M9", 18.160, 63.168],
  ["M9", 18.160, 67.168],
  ["M9", 11.760, 55.168],
  ["M9", 11.760, 59.168],
  ["M9", 11.760, 63.168],
  ["M9", 11.760, 67.168],
  ["M9", 120.560, 55.168],
  ["M9", 120.560, 59.168],
  ["M9", 120.560, 63.168],
  ["M9", 120.560, 67.168],
  ["M9", 114.160, 55.168],
  ["M9", 114.160, 59.168],
  ["M9", 114.160, 63.168],
  ["M9", 114.160, 67.168],
  ["M9", 222.960, 55.168],
  ["M9", 222.960, 59.168],
  ["M9", 222.960, 63.168],
  ["M9", 222.960, 67.168],
  ["M9", 216.560, 55.168],
  ["M9", 216.560, 59.168],
  ["M9", 216.560, 63.168],
  ["M9", 216.560, 67.168],
  ["M9", 210.160, 55.168],
  ["M9", 210.160, 59.168],
  ["M9", 210.160, 63.168],
  ["M9", 210.160, 67.168],
  ["M9", 318.960, 55.168],
  ["M9", 318.960, 59.168],
  ["M9", 318.960, 63.168],
  ["M9", 318.960, 67.168],
  ["M9", 312.560, 55.168],
  ["M9", 312.560, 59.168],
  ["M9", 312.560, 63.168],
  ["M9", 312.560, 67.168],
  ["M9", 421.360, 55.168],
  ["M9", 421.360, 59.168],
  ["M9", 421.360, 63.168],
  ["M9", 421.360, 67.168],
  ["M9", 414.960, 55.168],
  ["M9", 414.960, 59.168],
  ["M9", 414.960, 63.168],
  ["M9", 414.960, 67.168],
  ["M9", 408.560, 55.168],
  ["M9", 408.560, 59.168],
  ["M9", 408.560, 63.168],
  ["M9", 408.560, 67.168],
  ["M9", 523.760, 55.168],
  ["M9", 523.760, 59.168],
  ["M9", 523.760, 63.168],
  ["M9", 523.760, 67.168],
  ["M9", 517.360, 55.168],
  ["M9", 517.360, 59.168],
  ["M9", 517.360, 63.168],
  ["M9", 517.360, 67.168],
  ["M9", 510.960, 55.168],
  ["M9", 510.960, 59.168],
  ["M9", 510.960, 63.168],
  ["M9", 510.960, 67.168],
  ["M9", 619.760, 55.168],
  ["M9", 619.760, 59.168],
  ["M9", 619.760, 63.168],
  ["M9", 619.760, 67.168],
  ["M9", 613.360, 55.168],
  ["M9", 613.360, 59.168],
  ["M9", 613.360, 63.168],
  ["M9", 613.360, 67.168],
  ["M9", 722.160, 55.168],
  ["M9", 722.160, 59.168],
  ["M9", 722.160, 63.168],
  ["M9", 722.160, 67.168],
  ["M9", 715.760, 55.168],
  ["M9", 715.760, 59.168],
  ["M9", 715.760, 63.168],
  ["M9", 715.760, 67.168],
  ["M9", 709.360, 55.168],
  ["M9", 709.360, 59.168],
  ["M9", 709.360, 63.168],
  ["M9", 709.360, 67.168],
  ["M9", 69.360, 105.168],
  ["M9", 69.360, 109.168],
  ["M9", 69.360, 113.168],
  ["M9", 69.360, 117.168],
  ["M9", 62.960, 105.168],
  ["M9", 62.960, 109.168],
  ["M9", 62.960, 113.168],
  ["M9", 62.960, 117.168],
  ["M9", 171.760, 105.168],
  ["M9", 171.760, 109.168],
  ["M9", 171.760, 113.168],
  ["M9", 171.760, 117.168],
  ["M9", 165.360, 105.168],
  ["M9", 165.360, 109.168],
  ["M9", 165.360, 113.168],
  ["M9", 165.360, 117.168],
  ["M9", 158.960, 105.168],
  ["M9", 158.960, 109.168],
  ["M9", 158.960, 113.168],
  ["M9", 158.960, 117.168],
  ["M9", 274.160, 105.168],
  ["M9", 274.160, 109.168],
  ["M9", 274.160, 113.168],
  ["M9", 274.160, 117.168],
  ["M9", 267.760, 105.168],
  ["M9", 267.760, 109.168],
  ["M9", 267.760, 113.168],
  ["M9", 267.760, 117.168],
  ["M9", 261.360, 105.168],
  ["M9", 261.360, 109.168],
  ["M9", 261.360, 113.168],
  ["M9", 261.360, 117.168],
  ["M9", 370.160, 105.168],
  ["M9", 370.160, 109.168],
  ["M9", 370.160, 113.168],
  ["M9", 370.160, 117.168],
  ["M9", 363.760, 105.168],
  ["M9", 363.760, 109.168],
  ["M9", 363.760, 113.168],
  ["M9", 363.760, 117.168],
  ["M9", 472.560, 105.168],
  ["M9", 472.560, 109.168],
  ["M9", 472.560, 113.168],
  ["M9", 472.560, 117.168],
  ["M9", 466.160, 105.168],
  ["M9", 466.160, 109.168],
  ["M9", 466.160, 113.168],
  ["M9", 466.160, 117.168],
  ["M9", 459.760, 105.168],
  ["M9", 459.760, 109.168],
  ["M9", 459.760, 113.168],
  ["M9", 459.760, 117.168],
  ["M9", 568.560, 105.168],
  ["M9", 568.560, 109.168],
  ["M9", 568.560, 113.168],
  ["M9", 568.560, 117.168],
  ["M9", 562.160, 105.168],
  ["M9", 562.160, 109.168],
  ["M9", 562.160, 113.168],
  ["M9", 562.160, 117.168],
  ["M9", 670.960, 105.168],
  ["M9", 670.960, 109.168],
  ["M9", 670.960, 113.168],
  ["M9", 670.960, 117.168],
  ["M9", 664.560, 105.168],
  ["M9", 664.560, 109.168],
  ["M9", 664.560, 113.168],
  ["M9", 664.560, 117.168],
  ["M9", 18.160, 155.168],
  ["M9", 18.160, 159.168],
  ["M9", 18.160, 163.168],
  ["M9", 18.160, 167.168],
  ["M9", 11.760, 155.168],
  ["M9", 11.760, 159.168],
  ["M9", 11.760, 163.168],
  ["M9", 11.760, 167.168],
  ["M9", 120.560, 155.168],
  ["M9", 120.560, 159.168],
  ["M9", 120.560, 163.168],
  ["M9", 120.560, 167.168],
  ["M9", 114.160, 155.168],
  ["M9", 114.160, 159.168],
  ["M9", 114.160, 163.168],
  ["M9", 114.160, 167.168],
  ["M9", 222.960, 155.168],
  ["M9", 222.960, 159.168],
  ["M9", 222.960, 163.168],
  ["M9", 222.960, 167.168],
  ["M9", 216.560, 155.168],
  ["M9", 216.560, 159.168],
  ["M9", 216.560, 163.168],
  ["M9", 216.560, 167.168],
  ["M9", 210.160, 155.168],
  ["M9", 210.160, 159.168],
  ["M9", 210.160, 163.168],
  ["M9", 210.160, 167.168],
  ["M9", 318.960, 155.168],
  ["M9", 318.960, 159.168],
  ["M9", 318.960, 163.168],
  ["M9", 318.960, 167.168],
  ["M9", 312.560, 155.168],
  ["M9", 312.560, 159.168],
  ["M9", 312.560, 163.168],
  ["M9", 312.560, 167.168],
  ["M9", 421.360, 155.168],
  ["M9", 421.360, 159.168],
  ["M9", 421.360, 163.168],
  ["M9", 421.360, 167.168],
  ["M9", 414.960, 155.168],
  ["M9", 414.960, 159.168],
  ["M9", 414.960, 163.168],
  ["M9", 414.960, 167.168],
  ["M9", 408.560, 155.168],
  ["M9", 408.560, 159.168],
  ["M9", 408.560, 163.168],
  ["M9", 408.560, 167.168],
  ["M9", 523.760, 155.168],
  ["M9", 523.760, 159.168],
  ["M9", 523.760, 163.168],
  ["M9", 523.760, 167.168],
  ["M9", 517.360, 155.168],
  ["M9", 517.360, 159.168],
  ["M9", 517.360, 163.168],
  ["M9", 517.360, 167.168],
  ["M9", 510.960, 155.168],
  ["M9", 510.960, 159.168],
  ["M9", 510.960, 163.168],
  ["M9", 510.960, 167.168],
  ["M9", 619.760, 155.168],
  ["M9", 619.760, 159.168],
  ["M9", 619.760, 163.168],
  ["M9", 619.760, 167.168],
  ["M9", 613.360, 155.168],
  ["M9", 613.360, 159.168],
  ["M9", 613.360, 163.168],
  ["M9", 613.360, 167.168],
  ["M9", 722.160, 155.168],
  ["M9", 722.160, 159.168],
  ["M9", 722.160, 163.168],
  ["M9", 722.160, 167.168],
  ["M9", 715.760, 155.168],
  ["M9", 715.760, 159.168],
  ["M9", 715.760, 163.168],
  ["M9", 715.760, 167.168],
  ["M9", 709.360, 155.168],
  ["M9", 709.360, 159.168],
  ["M9", 709.360, 163.168],
  ["M9", 709.360, 167.168],
  ["M9", 69.360, 205.168],
  ["M9", 69.360, 209.168],
  ["M9", 69.360, 213.168],
  ["M9", 69.360, 217.168],
  ["M9", 62.960, 205.168],
  ["M9", 62.960, 209.168],
  ["M9", 62.960, 213.168],
  ["M9", 62.960, 217.168],
  ["M9", 171.760, 205.168],
  ["M9", 171.760, 209.168],
  ["M9", 171.760, 213.168],
  ["M9", 171.760, 217.168],
  ["M9", 165.360, 205.168],
  ["M9", 165.360, 209.168],
  ["M9", 165.360, 213.168],
  ["M9", 165.360, 217.168],
  ["M9", 158.960, 205.168],
  ["M9", 158.960, 209.168],
  ["M9", 158.960, 213.168],
  ["M9", 158.960, 217.168],
  ["M9", 274.160, 205.168],
  ["M9", 274.160, 209.168],
  ["M9", 274.160, 213.168],
  ["M9", 274.160, 217.168],
  ["M9", 267.760, 205.168],
  ["M9", 267.760, 209.168],
  ["M9", 267.760, 213.168],
  ["M9", 267.760, 217.168],
  ["M9", 261.360, 205.168],
  ["M9", 261.360, 209.168],
  ["M9", 261.360, 213.168],
  ["M9", 261.360, 217.168],
  ["M9", 370.160, 205.168],
  ["M9", 370.160, 209.168],
  ["M9", 370.160, 213.168],
  ["M9", 370.160, 217.168],
  ["M9", 363.760, 205.168],
  ["M9", 363.760, 209.168],
  ["M9", 363.760, 213.168],
  ["M9", 363.760, 217.168],
  ["M9", 472.560, 205.168],
  ["M9", 472.560, 209.168],
  ["M9", 472.560, 213.168],
  ["M9", 472.560, 217.168],
  ["M9", 466.160, 205.168],
  ["M9", 466.160, 209.168],
  ["M9", 466.160, 213.168],
  ["M9", 466.160, 217.168],
  ["M9", 459.760, 205.168],
  ["M9", 459.760, 209.168],
  ["M9", 459.760, 213.168],
  ["M9", 459.760, 217.168],
  ["M9", 568.560, 205.168],
  ["M9", 568.560, 209.168],
  ["M9", 568.560, 213.168],
  ["M9", 568.560, 217.168],
  ["M9", 562.160, 205.168],
  ["M9", 562.160, 209.168],
  ["M9", 562.160, 213.168],
  ["M9", 562.160, 217.168],
  ["M9", 670.960, 205.168],
  ["M9", 670.960, 209.168],
  ["M9", 670.960, 213.168],
  ["M9", 670.960, 217.168],
  ["M9", 664.560, 205.168],
  ["M9", 664.560, 209.168],
  ["M9", 664.560, 213.168],
  ["M9", 664.560, 217.168],
]

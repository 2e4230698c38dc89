# ============================================================================
# ec_top_bumps.toml  Bump feed points, written by flow/bumps_top.tcl
# ============================================================================
# 15 x 5 bumps on a 50 um pitch, 16 um pads, from 3_pdn.odb
[power.sources]
VDD = [
  ["M9", 27.760, 6.416],
  ["M9", 27.760, 10.416],
  ["M9", 27.760, 14.416],
  ["M9", 27.760, 18.416],
  ["M9", 21.360, 6.416],
  ["M9", 21.360, 10.416],
  ["M9", 21.360, 14.416],
  ["M9", 21.360, 18.416],
  ["M9", 130.160, 6.416],
  ["M9", 130.160, 10.416],
  ["M9", 130.160, 14.416],
  ["M9", 130.160, 18.416],
  ["M9", 123.760, 6.416],
  ["M9", 123.760, 10.416],
  ["M9", 123.760, 14.416],
  ["M9", 123.760, 18.416],
  ["M9", 117.360, 6.416],
  ["M9", 117.360, 10.416],
  ["M9", 117.360, 14.416],
  ["M9", 117.360, 18.416],
  ["M9", 226.160, 6.416],
  ["M9", 226.160, 10.416],
  ["M9", 226.160, 14.416],
  ["M9", 226.160, 18.416],
  ["M9", 219.760, 6.416],
  ["M9", 219.760, 10.416],
  ["M9", 219.760, 14.416],
  ["M9", 219.760, 18.416],
  ["M9", 328.560, 6.416],
  ["M9", 328.560, 10.416],
  ["M9", 328.560, 14.416],
  ["M9", 328.560, 18.416],
  ["M9", 322.160, 6.416],
  ["M9", 322.160, 10.416],
  ["M9", 322.160, 14.416],
  ["M9", 322.160, 18.416],
  ["M9", 430.960, 6.416],
  ["M9", 430.960, 10.416],
  ["M9", 430.960, 14.416],
  ["M9", 430.960, 18.416],
  ["M9", 424.560, 6.416],
  ["M9", 424.560, 10.416],
  ["M9", 424.560, 14.416],
  ["M9", 424.560, 18.416],
  ["M9", 418.160, 6.416],
  ["M9", 418.160, 10.416],
  ["M9", 418.160, 14.416],
  ["M9", 418.160, 18.416],
  ["M9", 526.960, 6.416],
  ["M9", 526.960, 10.416],
  ["M9", 526.960, 14.416],
  ["M9", 526.960, 18.416],
  ["M9", 520.560, 6.416],
  ["M9", 520.560, 10.416],
  ["M9", 520.560, 14.416],
  ["M9", 520.560, 18.416],
  ["M9", 629.360, 6.416],
  ["M9", 629.360, 10.416],
  ["M9", 629.360, 14.416],
  ["M9", 629.360, 18.416],
  ["M9", 622.960, 6.416],
  ["M9", 622.960, 10.416],
  ["M9", 622.960, 14.416],
  ["M9", 622.960, 18.416],
  ["M9", 616.560, 6.416],
  ["M9", 616.560, 10.416],
  ["M9", 616.560, 14.416],
  ["M9", 616.560, 18.416],
  ["M9", 731.760, 6.416],
  ["M9", 731.760, 10.416],
  ["M9", 731.760, 14.416],
  ["M9", 731.760, 18.416],
  ["M9", 725.360, 6.416],
  ["M9", 725.360, 10.416],
  ["M9", 725.360, 14.416],
  ["M9", 725.360, 18.416],
  ["M9", 718.960, 6.416],
  ["M9", 718.960, 10.416],
  ["M9", 718.960, 14.416],
  ["M9", 718.960, 18.416],
  ["M9", 78.960, 56.416],
  ["M9", 78.960, 60.416],
  ["M9", 78.960, 64.416],
  ["M9", 78.960, 68.416],
  ["M9", 72.560, 56.416],
  ["M9", 72.560, 60.416],
  ["M9", 72.560, 64.416],
  ["M9", 72.560, 68.416],
  ["M9", 66.160, 56.416],
  ["M9", 66.160, 60.416],
  ["M9", 66.160, 64.416],
  ["M9", 66.160, 68.416],
  ["M9", 181.360, 56.416],
  ["M9", 181.360, 60.416],
  ["M9", 181.360, 64.416],
  ["M9", 181.360, 68.416],
  ["M9", 174.960, 56.416],
  ["M9", 174.960, 60.416],
  ["M9", 174.960, 64.416],
  ["M9", 174.960, 68.416],
  ["M9", 168.560, 56.416],
  ["M9", 168.560, 60.416],
  ["M9", 168.560, 64.416],
  ["M9", 168.560, 68.416],
  ["M9", 277.360, 56.416],
  ["M9", 277.360, 60.416],
  ["M9", 277.360, 64.416],
  ["M9", 277.360, 68.416],
  ["M9", 270.960, 56.416],
  ["M9", 270.960, 60.416],
  ["M9", 270.960, 64.416],
  ["M9", 270.960, 68.416],
  ["M9", 379.760, 56.416],
  ["M9", 379.760, 60.416],
  ["M9", 379.760, 64.416],
  ["M9", 379.760, 68.416],
  ["M9", 373.360, 56.416],
  ["M9", 373.360, 60.416],
  ["M9", 373.360, 64.416],
  ["M9", 373.360, 68.416],
  ["M9", 366.960, 56.416],
  ["M9", 366.960, 60.416],
  ["M9", 366.960, 64.416],
  ["M9", 366.960, 68.416],
  ["M9", 475.760, 56.416],
  ["M9", 475.760, 60.416],
  ["M9", 475.760, 64.416],
  ["M9", 475.760, 68.416],
  ["M9", 469.360, 56.416],
  ["M9", 469.360, 60.416],
  ["M9", 469.360, 64.416],
  ["M9", 469.360, 68.416],
  ["M9", 578.160, 56.416],
  ["M9", 578.160, 60.416],
  ["M9", 578.160, 64.416],
  ["M9", 578.160, 68.416],
  ["M9", 571.760, 56.416],
  ["M9", 571.760, 60.416],
  ["M9", 571.760, 64.416],
  ["M9", 571.760, 68.416],
  ["M9", 680.560, 56.416],
  ["M9", 680.560, 60.416],
  ["M9", 680.560, 64.416],
  ["M9", 680.560, 68.416],
  ["M9", 674.160, 56.416],
  ["M9", 674.160, 60.416],
  ["M9", 674.160, 64.416],
  ["M9", 674.160, 68.416],
  ["M9", 667.760, 56.416],
  ["M9", 667.760, 60.416],
  ["M9", 667.760, 64.416],
  ["M9", 667.760, 68.416],
  ["M9", 27.760, 106.416],
  ["M9", 27.760, 110.416],
  ["M9", 27.760, 114.416],
  ["M9", 27.760, 118.416],
  ["M9", 21.360, 106.416],
  ["M9", 21.360, 110.416],
  ["M9", 21.360, 114.416],
  ["M9", 21.360, 118.416],
  ["M9", 130.160, 106.416],
  ["M9", 130.160, 110.416],
  ["M9", 130.160, 114.416],
  ["M9", 130.160, 118.416],
  ["M9", 123.760, 106.416],
  ["M9", 123.760, 110.416],
  ["M9", 123.760, 114.416],
  ["M9", 123.760, 118.416],
  ["M9", 117.360, 106.416],
  ["M9", 117.360, 110.416],
  ["M9", 117.360, 114.416],
  ["M9", 117.360, 118.416],
  ["M9", 226.160, 106.416],
  ["M9", 226.160, 110.416],
  ["M9", 226.160, 114.416],
  ["M9", 226.160, 118.416],
  ["M9", 219.760, 106.416],
  ["M9", 219.760, 110.416],
  ["M9", 219.760, 114.416],
  ["M9", 219.760, 118.416],
  ["M9", 328.560, 106.416],
  ["M9", 328.560, 110.416],
  ["M9", 328.560, 114.416],
  ["M9", 328.560, 118.416],
  ["M9", 322.160, 106.416],
  ["M9", 322.160, 110.416],
  ["M9", 322.160, 114.416],
  ["M9", 322.160, 118.416],
  ["M9", 430.960, 106.416],
  ["M9", 430.960, 110.416],
  ["M9", 430.960, 114.416],
  ["M9", 430.960, 118.416],
  ["M9", 424.560, 106.416],
  ["M9", 424.560, 110.416],
  ["M9", 424.560, 114.416],
  ["M9", 424.560, 118.416],
  ["M9", 418.160, 106.416],
  ["M9", 418.160, 110.416],
  ["M9", 418.160, 114.416],
  ["M9", 418.160, 118.416],
  ["M9", 526.960, 106.416],
  ["M9", 526.960, 110.416],
  ["M9", 526.960, 114.416],
  ["M9", 526.960, 118.416],
  ["M9", 520.560, 106.416],
  ["M9", 520.560, 110.416],
  ["M9", 520.560, 114.416],
  ["M9", 520.560, 118.416],
  ["M9", 629.360, 106.416],
  ["M9", 629.360, 110.416],
  ["M9", 629.360, 114.416],
  ["M9", 629.360, 118.416],
  ["M9", 622.960, 106.416],
  ["M9", 622.960, 110.416],
  ["M9", 622.960, 114.416],
  ["M9", 622.960, 118.416],
  ["M9", 616.560, 106.416],
  ["M9", 616.560, 110.416],
  ["M9", 616.560, 114.416],
  ["M9", 616.560, 118.416],
  ["M9", 731.760, 106.416],
  ["M9", 731.760, 110.416],
  ["M9", 731.760, 114.416],
  ["M9", 731.760, 118.416],
  ["M9", 725.360, 106.416],
  ["M9", 725.360, 110.416],
  ["M9", 725.360, 114.416],
  ["M9", 725.360, 118.416],
  ["M9", 718.960, 106.416],
  ["M9", 718.960, 110.416],
  ["M9", 718.960, 114.416],
  ["M9", 718.960, 118.416],
  ["M9", 78.960, 156.416],
  ["M9", 78.960, 160.416],
  ["M9", 78.960, 164.416],
  ["M9", 78.960, 168.416],
  ["M9", 72.560, 156.416],
  ["M9", 72.560, 160.416],
  ["M9", 72.560, 164.416],
  ["M9", 72.560, 168.416],
  ["M9", 66.160, 156.416],
  ["M9", 66.160, 160.416],
  ["M9", 66.160, 164.416],
  ["M9", 66.160, 168.416],
  ["M9", 181.360, 156.416],
  ["M9", 181.360, 160.416],
  ["M9", 181.360, 164.416],
  ["M9", 181.360, 168.416],
  ["M9", 174.960, 156.416],
  ["M9", 174.960, 160.416],
  ["M9", 174.960, 164.416],
  ["M9", 174.960, 168.416],
  ["M9", 168.560, 156.416],
  ["M9", 168.560, 160.416],
  ["M9", 168.560, 164.416],
  ["M9", 168.560, 168.416],
  ["M9", 277.360, 156.416],
  ["M9", 277.360, 160.416],
  ["M9", 277.360, 164.416],
  ["M9", 277.360, 168.416],
  ["M9", 270.960, 156.416],
  ["M9", 270.960, 160.416],
  ["M9", 270.960, 164.416],
  ["M9", 270.960, 168.416],
  ["M9", 379.760, 156.416],
  ["M9", 379.760, 160.416],
  ["M9", 379.760, 164.416],
  ["M9", 379.760, 168.416],
  ["M9", 373.360, 156.416],
  ["M9", 373.360, 160.416],
  ["M9", 373.360, 164.416],
  ["M9", 373.360, 168.416],
  ["M9", 366.960, 156.416],
  ["M9", 366.960, 160.416],
  ["M9", 366.960, 164.416],
  ["M9", 366.960, 168.416],
  ["M9", 475.760, 156.416],
  ["M9", 475.760, 160.416],
  ["M9", 475.760, 164.416],
  ["M9", 475.760, 168.416],
  ["M9", 469.360, 156.416],
  ["M9", 469.360, 160.416],
  ["M9", 469.360, 164.416],
  ["M9", 469.360, 168.416],
  ["M9", 578.160, 156.416],
  ["M9", 578.160, 160.416],
  ["M9", 578.160, 164.416],
  ["M9", 578.160, 168.416],
  ["M9", 571.760, 156.416],
  ["M9", 571.760, 160.416],
  ["M9", 571.760, 164.416],
  ["M9", 571.760, 168.416],
  ["M9", 680.560, 156.416],
  ["M9", 680.560, 160.416],
  ["M9", 680.560, 164.416],
  ["M9", 680.560, 168.416],
  ["M9", 674.160, 156.416],
  ["M9", 674.160, 160.416],
  ["M9", 674.160, 164.416],
  ["M9", 674.160, 168.416],
  ["M9", 667.760, 156.416],
  ["M9", 667.760, 160.416],
  ["M9", 667.760, 164.416],
  ["M9", 667.760, 168.416],
  ["M9", 27.760, 206.416],
  ["M9", 27.760, 210.416],
  ["M9", 27.760, 214.416],
  ["M9", 27.760, 218.416],
  ["M9", 21.360, 206.416],
  ["M9", 21.360, 210.416],
  ["M9", 21.360, 214.416],
  ["M9", 21.360, 218.416],
  ["M9", 130.160, 206.416],
  ["M9", 130.160, 210.416],
  ["M9", 130.160, 214.416],
  ["M9", 130.160, 218.416],
  ["M9", 123.760, 206.416],
  ["M9", 123.760, 210.416],
  ["M9", 123.760, 214.416],
  ["M9", 123.760, 218.416],
  ["M9", 117.360, 206.416],
  ["M9", 117.360, 210.416],
  ["M9", 117.360, 214.416],
  ["M9", 117.360, 218.416],
  ["M9", 226.160, 206.416],
  ["M9", 226.160, 210.416],
  ["M9", 226.160, 214.416],
  ["M9", 226.160, 218.416],
  ["M9", 219.760, 206.416],
  ["M9", 219.760, 210.416],
  ["M9", 219.760, 214.416],
  ["M9", 219.760, 218.416],
  ["M9", 328.560, 206.416],
  ["M9", 328.560, 210.416],
  ["M9", 328.560, 214.416],
  ["M9", 328.560, 218.416],
  ["M9", 322.160, 206.416],
  ["M9", 322.160, 210.416],
  ["M9", 322.160, 214.416],
  ["M9", 322.160, 218.416],
  ["M9", 430.960, 206.416],
  ["M9", 430.960, 210.416],
  ["M9", 430.960, 214.416],
  ["M9", 430.960, 218.416],
  ["M9", 424.560, 206.416],
  ["M9", 424.560, 210.416],
  ["M9", 424.560, 214.416],
  ["M9", 424.560, 218.416],
  ["M9", 418.160, 206.416],
  ["M9", 418.160, 210.416],
  ["M9", 418.160, 214.416],
  ["M9", 418.160, 218.416],
  ["M9", 526.960, 206.416],
  ["M9", 526.960, 210.416],
  ["M9", 526.960, 214.416],
  ["M9", 526.960, 218.416],
  ["M9", 520.560, 206.416],
  ["M9", 520.560, 210.416],
  ["M9", 520.560, 214.416],
  ["M9", 520.560, 218.416],
  ["M9", 629.360, 206.416],
  ["M9", 629.360, 210.416],
  ["M9", 629.360, 214.416],
  ["M9", 629.360, 218.416],
  ["M9", 622.960, 206.416],
  ["M9", 622.960, 210.416],
  ["M9", 622.960, 214.416],
  ["M9", 622.960, 218.416],
  ["M9", 616.560, 206.416],
  ["M9", 616.560, 210.416],
  ["M9", 616.560, 214.416],
  ["M9", 616.560, 218.416],
  ["M9", 731.760, 206.416],
  ["M9", 731.760, 210.416],
  ["M9", 731.760, 214.416],
  ["M9", 731.760, 218.416],
  ["M9", 725.360, 206.416],
  ["M9", 725.360, 210.416],
  ["M9", 725.360, 214.416],
  ["M9", 725.360, 218.416],
  ["M9", 718.960, 206.416],
  ["M9", 718.960, 210.416],
  ["M9", 718.960, 214.416],
  ["M9", 718.960, 218.416],
]
VSS = [
  ["M9", 75.760, 6.416],
  ["M9", 75.760, 10.416],
  ["M9", 75.760, 14.416],
  ["M9", 75.760, 18.416],
  ["M9", 69.360, 6.416],
  ["M9", 69.360, 10.416],
  ["M9", 69.360, 14.416],
  ["M9", 69.360, 18.416],
  ["M9", 178.160, 6.416],
  ["M9", 178.160, 10.416],
  ["M9", 178.160, 14.416],
  ["M9", 178.160, 18.416],
  ["M9", 171.760, 6.416],
  ["M9", 171.760, 10.416],
  ["M9", 171.760, 14.416],
  ["M9", 171.760, 18.416],
  ["M9", 280.560, 6.416],
  ["M9", 280.560, 10.416],
  ["M9", 280.560, 14.416],
  ["M9", 280.560, 18.416],
  ["M9", 274.160, 6.416],
  ["M9", 274.160, 10.416],
  ["M9", 274.160, 14.416],
  ["M9", 274.160, 18.416],
  ["M9", 267.760, 6.416],
  ["M9", 267.760, 10.416],
  ["M9", 267.760, 14.416],
  ["M9", 267.760, 18.416],
  ["M9", 376.560, 6.416],
  ["M9", 376.560, 10.416],
  ["M9", 376.560, 14.416],
  ["M9", 376.560, 18.416],
  ["M9", 370.160, 6.416],
  ["M9", 370.160, 10.416],
  ["M9", 370.160, 14.416],
  ["M9", 370.160, 18.416],
  ["M9", 478.960, 6.416],
  ["M9", 478.960, 10.416],
  ["M9", 478.960, 14.416],
  ["M9", 478.960, 18.416],
  ["M9", 472.560, 6.416],
  ["M9", 472.560, 10.416],
  ["M9", 472.560, 14.416],
  ["M9", 472.560, 18.416],
  ["M9", 466.160, 6.416],
  ["M9", 466.160, 10.416],
  ["M9", 466.160, 14.416],
  ["M9", 466.160, 18.416],
  ["M9", 581.360, 6.416],
  ["M9", 581.360, 10.416],
  ["M9", 581.360, 14.416],
  ["M9", 581.360, 18.416],
  ["M9", 574.960, 6.416],
  ["M9", 574.960, 10.416],
  ["M9", 574.960, 14.416],
  ["M9", 574.960, 18.416],
  ["M9", 568.560, 6.416],
  ["M9", 568.560, 10.416],
  ["M9", 568.560, 14.416],
  ["M9", 568.560, 18.416],
  ["M9", 677.360, 6.416],
  ["M9", 677.360, 10.416],
  ["M9", 677.360, 14.416],
  ["M9", 677.360, 18.416],
  ["M9", 670.960, 6.416],
  ["M9", 670.960, 10.416],
  ["M9", 670.960, 14.416],
  ["M9", 670.960, 18.416],
  ["M9", 30.960, 56.416],
  ["M9", 30.960, 60.416],
  ["M9", 30.960, 64.416],
  ["M9", 30.960, 68.416],
  ["M9", 24.560, 56.416],
  ["M9", 24.560, 60.416],
  ["M9", 24.560, 64.416],
  ["M9", 24.560, 68.416],
  ["M9", 18.160, 56.416],
  ["M9", 18.160, 60.416],
  ["M9", 18.160, 64.416],
  ["M9", 18.160, 68.416],
  ["M9", 126.960, 56.416],
  ["M9", 126.960, 60.416],
  ["M9", 126.960, 64.416],
  ["M9", 126.960, 68.416],
  ["M9", 120.560, 56.416],
  ["M9", 120.560, 60.416],
  ["M9", 120.560, 64.416],
  ["M9", 120.560, 68.416],
  ["M9", 229.360, 56.416],
  ["M9", 229.360, 60.416],
  ["M9", 229.360, 64.416],
  ["M9", 229.360, 68.416],
  ["M9", 222.960, 56.416],
  ["M9", 222.960, 60.416],
  ["M9", 222.960, 64.416],
  ["M9", 222.960, 68.416],
  ["M9", 216.560, 56.416],
  ["M9", 216.560, 60.416],
  ["M9", 216.560, 64.416],
  ["M9", 216.560, 68.416],
  ["M9", 331.760, 56.416],
  ["M9", 331.760, 60.416],
  ["M9", 331.760, 64.416],
  ["M9", 331.760, 68.416],
  ["M9", 325.360, 56.416],
  ["M9", 325.360, 60.416],
  ["M9", 325.360, 64.416],
  ["M9", 325.360, 68.416],
  ["M9", 318.960, 56.416],
  ["M9", 318.960, 60.416],
  ["M9", 318.960, 64.416],
  ["M9", 318.960, 68.416],
  ["M9", 427.760, 56.416],
  ["M9", 427.760, 60.416],
  ["M9", 427.760, 64.416],
  ["M9", 427.760, 68.416],
  ["M9", 421.360, 56.416],
  ["M9", 421.360, 60.416],
  ["M9", 421.360, 64.416],
  ["M9", 421.360, 68.416],
  ["M9", 530.160, 56.416],
  ["M9", 530.160, 60.416],
  ["M9", 530.160, 64.416],
  ["M9", 530.160, 68.416],
  ["M9", 523.760, 56.416],
  ["M9", 523.760, 60.416],
  ["M9", 523.760, 64.416],
  ["M9", 523.760, 68.416],
  ["M9", 517.360, 56.416],
  ["M9", 517.360, 60.416],
  ["M9", 517.360, 64.416],
  ["M9", 517.360, 68.416],
  ["M9", 626.160, 56.416],
  ["M9", 626.160, 60.416],
  ["M9", 626.160, 64.416],
  ["M9", 626.160, 68.416],
  ["M9", 619.760, 56.416],
  ["M9", 619.760, 60.416],
  ["M9", 619.760, 64.416],
  ["M9", 619.760, 68.416],
  ["M9", 728.560, 56.416],
  ["M9", 728.560, 60.416],
  ["M9", 728.560, 64.416],
  ["M9", 728.560, 68.416],
  ["M9", 722.160, 56.416],
  ["M9", 722.160, 60.416],
  ["M9", 722.160, 64.416],
  ["M9", 722.160, 68.416],
  ["M9", 75.760, 106.416],
  ["M9", 75.760, 110.416],
  ["M9", 75.760, 114.416],
  ["M9", 75.760, 118.416],
  ["M9", 69.360, 106.416],
  ["M9", 69.360, 110.416],
  ["M9", 69.360, 114.416],
  ["M9", 69.360, 118.416],
  ["M9", 178.160, 106.416],
  ["M9", 178.160, 110.416],
  ["M9", 178.160, 114.416],
  ["M9", 178.160, 118.416],
  ["M9", 171.760, 106.416],
  ["M9", 171.760, 110.416],
  ["M9", 171.760, 114.416],
  ["M9", 171.760, 118.416],
  ["M9", 280.560, 106.416],
  ["M9", 280.560, 110.416],
  ["M9", 280.560, 114.416],
  ["M9", 280.560, 118.416],
  ["M9", 274.160, 106.416],
  ["M9", 274.160, 110.416],
  ["M9", 274.160, 114.416],
  ["M9", 274.160, 118.416],
  ["M9", 267.760, 106.416],
  ["M9", 267.760, 110.416],
  ["M9", 267.760, 114.416],
  ["M9", 267.760, 118.416],
  ["M9", 376.560, 106.416],
  ["M9", 376.560, 110.416],
  ["M9", 376.560, 114.416],
  ["M9", 376.560, 118.416],
  ["M9", 370.160, 106.416],
  ["M9", 370.160, 110.416],
  ["M9", 370.160, 114.416],
  ["M9", 370.160, 118.416],
  ["M9", 478.960, 106.416],
  ["M9", 478.960, 110.416],
  ["M9", 478.960, 114.416],
  ["M9", 478.960, 118.416],
  ["M9", 472.560, 106.416],
  ["M9", 472.560, 110.416],
  ["M9", 472.560, 114.416],
  ["M9", 472.560, 118.416],
  ["M9", 466.160, 106.416],
  ["M9", 466.160, 110.416],
  ["M9", 466.160, 114.416],
  ["M9", 466.160, 118.416],
  ["M9", 581.360, 106.416],
  ["M9", 581.360, 110.416],
  ["M9", 581.360, 114.416],
  ["M9", 581.360, 118.416],
  ["M9", 574.960, 106.416],
  ["M9", 574.960, 110.416],
  ["M9", 574.960, 114.416],
  ["M9", 574.960, 118.416],
  ["M9", 568.560, 106.416],
  ["M9", 568.560, 110.416],
  ["M9", 568.560, 114.416],
  ["M9", 568.560, 118.416],
  ["M9", 677.360, 106.416],
  ["M9", 677.360, 110.416],
  ["M9", 677.360, 114.416],
  ["M9", 677.360, 118.416],
  ["M9", 670.960, 106.416],
  ["M9", 670.960, 110.416],
  ["M9", 670.960, 114.416],
  ["M9", 670.960, 118.416],
  ["M9", 30.960, 156.416],
  ["M9", 30.960, 160.416],
  ["M9", 30.960, 164.416],
  ["M9", 30.960, 168.416],
  ["M9", 24.560, 156.416],
  ["M9", 24.560, 160.416],
  ["M9", 24.560, 164.416],
  ["M9", 24.560, 168.416],
  ["M9", 18.160, 156.416],
  ["M9", 18.160, 160.416],
  ["M9", 18.160, 164.416],
  ["M9", 18.160, 168.416],
  ["M9", 126.960, 156.416],
  ["M9", 126.960, 160.416],
  ["M9", 126.960, 164.416],
  ["M9", 126.960, 168.416],
  ["M9", 120.560, 156.416],
  ["M9", 120.560, 160.416],
  ["M9", 120.560, 164.416],
  ["M9", 120.560, 168.416],
  ["M9", 229.360, 156.416],
  ["M9", 229.360, 160.416],
  ["M9", 229.360, 164.416],
  ["M9", 229.360, 168.416],
  ["M9", 222.960, 156.416],
  ["M9", 222.960, 160.416],
  ["M9", 222.960, 164.416],
  ["M9", 222.960, 168.416],
  ["M9", 216.560, 156.416],
  ["M9", 216.560, 160.416],
  ["M9", 216.560, 164.416],
  ["M9", 216.560, 168.416],
  ["M9", 331.760, 156.416],
  ["M9", 331.760, 160.416],
  ["M9", 331.760, 164.416],
  ["M9", 331.760, 168.416],
  ["M9", 325.360, 156.416],
  ["M9", 325.360, 160.416],
  ["M9", 325.360, 164.416],
  ["M9", 325.360, 168.416],
  ["M9", 318.960, 156.416],
  ["M9", 318.960, 160.416],
  ["M9", 318.960, 164.416],
  ["M9", 318.960, 168.416],
  ["M9", 427.760, 156.416],
  ["M9", 427.760, 160.416],
  ["M9", 427.760, 164.416],
  ["M9", 427.760, 168.416],
  ["M9", 421.360, 156.416],
  ["M9", 421.360, 160.416],
  ["M9", 421.360, 164.416],
  ["M9", 421.360, 168.416],
  ["M9", 530.160, 156.416],
  ["M9", 530.160, 160.416],
  ["M9", 530.160, 164.416],
  ["M9", 530.160, 168.416],
  ["M9", 523.760, 156.416],
  ["M9", 523.760, 160.416],
  ["M9", 523.760, 164.416],
  ["M9", 523.760, 168.416],
  ["M9", 517.360, 156.416],
  ["M9", 517.360, 160.416],
  ["M9", 517.360, 164.416],
  ["M9", 517.360, 168.416],
  ["M9", 626.160, 156.416],
  ["M9", 626.160, 160.416],
  ["M9", 626.160, 164.416],
  ["M9", 626.160, 168.416],
  ["M9", 619.760, 156.416],
  ["M9", 619.760, 160.416],
  ["M9", 619.760, 164.416],
  ["M9", 619.760, 168.416],
  ["M9", 728.560, 156.416],
  ["M9", 728.560, 160.416],
  ["M9", 728.560, 164.416],
  ["M9", 728.560, 168.416],
  ["M9", 722.160, 156.416],
  ["M9", 722.160, 160.416],
  ["M9", 722.160, 164.416],
  ["M9", 722.160, 168.416],
  ["M9", 75.760, 206.416],
  ["M9", 75.760, 210.416],
  ["M9", 75.760, 214.416],
  ["M9", 75.760, 218.416],
  ["M9", 69.360, 206.416],
  ["M9", 69.360, 210.416],
  ["M9", 69.360, 214.416],
  ["M9", 69.360, 218.416],
  ["M9", 178.160, 206.416],
  ["M9", 178.160, 210.416],
  ["M9", 178.160, 214.416],
  ["M9", 178.160, 218.416],
  ["M9", 171.760, 206.416],
  ["M9", 171.760, 210.416],
  ["M9", 171.760, 214.416],
  ["M9", 171.760, 218.416],
  ["M9", 280.560, 206.416],
  ["M9", 280.560, 210.416],
  ["M9", 280.560, 214.416],
  ["M9", 280.560, 218.416],
  ["M9", 274.160, 206.416],
  ["M9", 274.160, 210.416],
  ["M9", 274.160, 214.416],
  ["M9", 274.160, 218.416],
  ["M9", 267.760, 206.416],
  ["M9", 267.760, 210.416],
  ["M9", 267.760, 214.416],
  ["M9", 267.760, 218.416],
  ["M9", 376.560, 206.416],
  ["M9", 376.560, 210.416],
  ["M9", 376.560, 214.416],
  ["M9", 376.560, 218.416],
  ["M9", 370.160, 206.416],
  ["M9", 370.160, 210.416],
  ["M9", 370.160, 214.416],
  ["M9", 370.160, 218.416],
  ["M9", 478.960, 206.416],
  ["M9", 478.960, 210.416],
  ["M9", 478.960, 214.416],
  ["M9", 478.960, 218.416],
  ["M9", 472.560, 206.416],
  ["M9", 472.560, 210.416],
  ["M9", 472.560, 214.416],
  ["M9", 472.560, 218.416],
  ["M9", 466.160, 206.416],
  ["M9", 466.160, 210.416],
  ["M9", 466.160, 214.416],
  ["M9", 466.160, 218.416],
  ["M9", 581.360, 206.416],
  ["M9", 581.360, 210.416],
  ["M9", 581.360, 214.416],
  ["M9", 581.360, 218.416],
  ["M9", 574.960, 206.416],
  ["M9", 574.960, 210.416],
  ["M9", 574.960, 214.416],
  ["M9", 574.960, 218.416],
  ["M9", 568.560, 206.416],
  ["M9", 568.560, 210.416],
  ["M9", 568.560, 214.416],
  ["M9", 568.560, 218.416],
  ["M9", 677.360, 206.416],
  ["M9", 677.360, 210.416],
  ["M9", 677.360, 214.416],
  ["M9", 677.360, 218.416],
  ["M9", 670.960, 206.416],
  ["M9", 670.960, 210.416],
  ["M9", 670.960, 214.416],
  ["M9", 670.960, 218.416],
]

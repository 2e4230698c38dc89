# ============================================================================
# ec_top_bumps.toml  Bump feed points, written by flow/bumps_top.tcl
# ============================================================================
# 15 x 5 bumps on a 50 um pitch, 16 um pads, from 3_pdn.odb
[power.sources]
VDD = [
  ["M9", 24.560, 6.896],
  ["M9", 24.560, 10.896],
  ["M9", 24.560, 14.896],
  ["M9", 24.560, 18.896],
  ["M9", 126.960, 6.896],
  ["M9", 126.960, 10.896],
  ["M9", 126.960, 14.896],
  ["M9", 126.960, 18.896],
  ["M9", 229.360, 6.896],
  ["M9", 229.360, 10.896],
  ["M9", 229.360, 14.896],
  ["M9", 229.360, 18.896],
  ["M9", 331.760, 6.896],
  ["M9", 331.760, 10.896],
  ["M9", 331.760, 14.896],
  ["M9", 331.760, 18.896],
  ["M9", 318.960, 6.896],
  ["M9", 318.960, 10.896],
  ["M9", 318.960, 14.896],
  ["M9", 318.960, 18.896],
  ["M9", 434.160, 6.896],
  ["M9", 434.160, 10.896],
  ["M9", 434.160, 14.896],
  ["M9", 434.160, 18.896],
  ["M9", 421.360, 6.896],
  ["M9", 421.360, 10.896],
  ["M9", 421.360, 14.896],
  ["M9", 421.360, 18.896],
  ["M9", 523.760, 6.896],
  ["M9", 523.760, 10.896],
  ["M9", 523.760, 14.896],
  ["M9", 523.760, 18.896],
  ["M9", 626.160, 6.896],
  ["M9", 626.160, 10.896],
  ["M9", 626.160, 14.896],
  ["M9", 626.160, 18.896],
  ["M9", 728.560, 6.896],
  ["M9", 728.560, 10.896],
  ["M9", 728.560, 14.896],
  ["M9", 728.560, 18.896],
  ["M9", 75.760, 56.896],
  ["M9", 75.760, 60.896],
  ["M9", 75.760, 64.896],
  ["M9", 75.760, 68.896],
  ["M9", 178.160, 56.896],
  ["M9", 178.160, 60.896],
  ["M9", 178.160, 64.896],
  ["M9", 178.160, 68.896],
  ["M9", 280.560, 56.896],
  ["M9", 280.560, 60.896],
  ["M9", 280.560, 64.896],
  ["M9", 280.560, 68.896],
  ["M9", 382.960, 56.896],
  ["M9", 382.960, 60.896],
  ["M9", 382.960, 64.896],
  ["M9", 382.960, 68.896],
  ["M9", 370.160, 56.896],
  ["M9", 370.160, 60.896],
  ["M9", 370.160, 64.896],
  ["M9", 370.160, 68.896],
  ["M9", 472.560, 56.896],
  ["M9", 472.560, 60.896],
  ["M9", 472.560, 64.896],
  ["M9", 472.560, 68.896],
  ["M9", 574.960, 56.896],
  ["M9", 574.960, 60.896],
  ["M9", 574.960, 64.896],
  ["M9", 574.960, 68.896],
  ["M9", 677.360, 56.896],
  ["M9", 677.360, 60.896],
  ["M9", 677.360, 64.896],
  ["M9", 677.360, 68.896],
  ["M9", 24.560, 106.896],
  ["M9", 24.560, 110.896],
  ["M9", 24.560, 114.896],
  ["M9", 24.560, 118.896],
  ["M9", 126.960, 106.896],
  ["M9", 126.960, 110.896],
  ["M9", 126.960, 114.896],
  ["M9", 126.960, 118.896],
  ["M9", 229.360, 106.896],
  ["M9", 229.360, 110.896],
  ["M9", 229.360, 114.896],
  ["M9", 229.360, 118.896],
  ["M9", 331.760, 106.896],
  ["M9", 331.760, 110.896],
  ["M9", 331.760, 114.896],
  ["M9", 331.760, 118.896],
  ["M9", 318.960, 106.896],
  ["M9", 318.960, 110.896],
  ["M9", 318.960, 114.896],
  ["M9", 318.960, 118.896],
  ["M9", 434.160, 106.896],
  ["M9", 434.160, 110.896],
  ["M9", 434.160, 114.896],
  ["M9", 434.160, 118.896],
  ["M9", 421.360, 106.896],
  ["M9", 421.360, 110.896],
  ["M9", 421.360, 114.896],
  ["M9", 421.360, 118.896],
  ["M9", 523.760, 106.896],
  ["M9", 523.760, 110.896],
  ["M9", 523.760, 114.896],
  ["M9", 523.760, 118.896],
  ["M9", 626.160, 106.896],
  ["M9", 626.160, 110.896],
  ["M9", 626.160, 114.896],
  ["M9", 626.160, 118.896],
  ["M9", 728.560, 106.896],
  ["M9", 728.560, 110.896],
  ["M9", 728.560, 114.896],
  ["M9", 728.560, 118.896],
  ["M9", 75.760, 156.896],
  ["M9", 75.760, 160.896],
  ["M9", 75.760, 164.896],
  ["M9", 75.760, 168.896],
  ["M9", 178.160, 156.896],
  ["M9", 178.160, 160.896],
  ["M9", 178.160, 164.896],
  ["M9", 178.160, 168.896],
  ["M9", 280.560, 156.896],
  ["M9", 280.560, 160.896],
  ["M9", 280.560, 164.896],
  ["M9", 280.560, 168.896],
  ["M9", 382.960, 156.896],
  ["M9", 382.960, 160.896],
  ["M9", 382.960, 164.896],
  ["M9", 382.960, 168.896],
  ["M9", 370.160, 156.896],
  ["M9", 370.160, 160.896],
  ["M9", 370.160, 164.896],
  ["M9", 370.160, 168.896],
  ["M9", 472.560, 156.896],
  ["M9", 472.560, 160.896],
  ["M9", 472.560, 164.896],
  ["M9", 472.560, 168.896],
  ["M9", 574.960, 156.896],
  ["M9", 574.960, 160.896],
  ["M9", 574.960, 164.896],
  ["M9", 574.960, 168.896],
  ["M9", 677.360, 156.896],
  ["M9", 677.360, 160.896],
  ["M9", 677.360, 164.896],
  ["M9", 677.360, 168.896],
  ["M9", 24.560, 206.896],
  ["M9", 24.560, 210.896],
  ["M9", 24.560, 214.896],
  ["M9", 24.560, 218.896],
  ["M9", 126.960, 206.896],
  ["M9", 126.960, 210.896],
  ["M9", 126.960, 214.896],
  ["M9", 126.960, 218.896],
  ["M9", 229.360, 206.896],
  ["M9", 229.360, 210.896],
  ["M9", 229.360, 214.896],
  ["M9", 229.360, 218.896],
  ["M9", 331.760, 206.896],
  ["M9", 331.760, 210.896],
  ["M9", 331.760, 214.896],
  ["M9", 331.760, 218.896],
  ["M9", 318.960, 206.896],
  ["M9", 318.960, 210.896],
  ["M9", 318.960, 214.896],
  ["M9", 318.960, 218.896],
  ["M9", 434.160, 206.896],
  ["M9", 434.160, 210.896],
  ["M9", 434.160, 214.896],
  ["M9", 434.160, 218.896],
  ["M9", 421.360, 206.896],
  ["M9", 421.360, 210.896],
  ["M9", 421.360, 214.896],
  ["M9", 421.360, 218.896],
  ["M9", 523.760, 206.896],
  ["M9", 523.760, 210.896],
  ["M9", 523.760, 214.896],
  ["M9", 523.760, 218.896],
  ["M9", 626.160, 206.896],
  ["M9", 626.160, 210.896],
  ["M9", 626.160, 214.896],
  ["M9", 626.160, 218.896],
  ["M9", 728.560, 206.896],
  ["M9", 728.560, 210.896],
  ["M9", 728.560, 214.896],
  ["M9", 728.560, 218.896],
]
VSS = [
  ["M9", 82.160, 6.896],
  ["M9", 82.160, 10.896],
  ["M9", 82.160, 14.896],
  ["M9", 82.160, 18.896],
  ["M9", 69.360, 6.896],
  ["M9", 69.360, 10.896],
  ["M9", 69.360, 14.896],
  ["M9", 69.360, 18.896],
  ["M9", 171.760, 6.896],
  ["M9", 171.760, 10.896],
  ["M9", 171.760, 14.896],
  ["M9", 171.760, 18.896],
  ["M9", 274.160, 6.896],
  ["M9", 274.160, 10.896],
  ["M9", 274.160, 14.896],
  ["M9", 274.160, 18.896],
  ["M9", 376.560, 6.896],
  ["M9", 376.560, 10.896],
  ["M9", 376.560, 14.896],
  ["M9", 376.560, 18.896],
  ["M9", 478.960, 6.896],
  ["M9", 478.960, 10.896],
  ["M9", 478.960, 14.896],
  ["M9", 478.960, 18.896],
  ["M9", 581.360, 6.896],
  ["M9", 581.360, 10.896],
  ["M9", 581.360, 14.896],
  ["M9", 581.360, 18.896],
  ["M9", 568.560, 6.896],
  ["M9", 568.560, 10.896],
  ["M9", 568.560, 14.896],
  ["M9", 568.560, 18.896],
  ["M9", 683.760, 6.896],
  ["M9", 683.760, 10.896],
  ["M9", 683.760, 14.896],
  ["M9", 683.760, 18.896],
  ["M9", 670.960, 6.896],
  ["M9", 670.960, 10.896],
  ["M9", 670.960, 14.896],
  ["M9", 670.960, 18.896],
  ["M9", 30.960, 56.896],
  ["M9", 30.960, 60.896],
  ["M9", 30.960, 64.896],
  ["M9", 30.960, 68.896],
  ["M9", 133.360, 56.896],
  ["M9", 133.360, 60.896],
  ["M9", 133.360, 64.896],
  ["M9", 133.360, 68.896],
  ["M9", 120.560, 56.896],
  ["M9", 120.560, 60.896],
  ["M9", 120.560, 64.896],
  ["M9", 120.560, 68.896],
  ["M9", 222.960, 56.896],
  ["M9", 222.960, 60.896],
  ["M9", 222.960, 64.896],
  ["M9", 222.960, 68.896],
  ["M9", 325.360, 56.896],
  ["M9", 325.360, 60.896],
  ["M9", 325.360, 64.896],
  ["M9", 325.360, 68.896],
  ["M9", 427.760, 56.896],
  ["M9", 427.760, 60.896],
  ["M9", 427.760, 64.896],
  ["M9", 427.760, 68.896],
  ["M9", 530.160, 56.896],
  ["M9", 530.160, 60.896],
  ["M9", 530.160, 64.896],
  ["M9", 530.160, 68.896],
  ["M9", 632.560, 56.896],
  ["M9", 632.560, 60.896],
  ["M9", 632.560, 64.896],
  ["M9", 632.560, 68.896],
  ["M9", 619.760, 56.896],
  ["M9", 619.760, 60.896],
  ["M9", 619.760, 64.896],
  ["M9", 619.760, 68.896],
  ["M9", 722.160, 56.896],
  ["M9", 722.160, 60.896],
  ["M9", 722.160, 64.896],
  ["M9", 722.160, 68.896],
  ["M9", 82.160, 106.896],
  ["M9", 82.160, 110.896],
  ["M9", 82.160, 114.896],
  ["M9", 82.160, 118.896],
  ["M9", 69.360, 106.896],
  ["M9", 69.360, 110.896],
  ["M9", 69.360, 114.896],
  ["M9", 69.360, 118.896],
  ["M9", 171.760, 106.896],
  ["M9", 171.760, 110.896],
  ["M9", 171.760, 114.896],
  ["M9", 171.760, 118.896],
  ["M9", 274.160, 106.896],
  ["M9", 274.160, 110.896],
  ["M9", 274.160, 114.896],
  ["M9", 274.160, 118.896],
  ["M9", 376.560, 106.896],
  ["M9", 376.560, 110.896],
  ["M9", 376.560, 114.896],
  ["M9", 376.560, 118.896],
  ["M9", 478.960, 106.896],
  ["M9", 478.960, 110.896],
  ["M9", 478.960, 114.896],
  ["M9", 478.960, 118.896],
  ["M9", 581.360, 106.896],
  ["M9", 581.360, 110.896],
  ["M9", 581.360, 114.896],
  ["M9", 581.360, 118.896],
  ["M9", 568.560, 106.896],
  ["M9", 568.560, 110.896],
  ["M9", 568.560, 114.896],
  ["M9", 568.560, 118.896],
  ["M9", 683.760, 106.896],
  ["M9", 683.760, 110.896],
  ["M9", 683.760, 114.896],
  ["M9", 683.760, 118.896],
  ["M9", 670.960, 106.896],
  ["M9", 670.960, 110.896],
  ["M9", 670.960, 114.896],
  ["M9", 670.960, 118.896],
  ["M9", 30.960, 156.896],
  ["M9", 30.960, 160.896],
  ["M9", 30.960, 164.896],
  ["M9", 30.960, 168.896],
  ["M9", 133.360, 156.896],
  ["M9", 133.360, 160.896],
  ["M9", 133.360, 164.896],
  ["M9", 133.360, 168.896],
  ["M9", 120.560, 156.896],
  ["M9", 120.560, 160.896],
  ["M9", 120.560, 164.896],
  ["M9", 120.560, 168.896],
  ["M9", 222.960, 156.896],
  ["M9", 222.960, 160.896],
  ["M9", 222.960, 164.896],
  ["M9", 222.960, 168.896],
  ["M9", 325.360, 156.896],
  ["M9", 325.360, 160.896],
  ["M9", 325.360, 164.896],
  ["M9", 325.360, 168.896],
  ["M9", 427.760, 156.896],
  ["M9", 427.760, 160.896],
  ["M9", 427.760, 164.896],
  ["M9", 427.760, 168.896],
  ["M9", 530.160, 156.896],
  ["M9", 530.160, 160.896],
  ["M9", 530.160, 164.896],
  ["M9", 530.160, 168.896],
  ["M9", 632.560, 156.896],
  ["M9", 632.560, 160.896],
  ["M9", 632.560, 164.896],
  ["M9", 632.560, 168.896],
  ["M9", 619.760, 156.896],
  ["M9", 619.760, 160.896],
  ["M9", 619.760, 164.896],
  ["M9", 619.760, 168.896],
  ["M9", 722.160, 156.896],
  ["M9", 722.160, 160.896],
  ["M9", 722.160, 164.896],
  ["M9", 722.160, 168.896],
  ["M9", 82.160, 206.896],
  ["M9", 82.160, 210.896],
  ["M9", 82.160, 214.896],
  ["M9", 82.160, 218.896],
  ["M9", 69.360, 206.896],
  ["M9", 69.360, 210.896],
  ["M9", 69.360, 214.896],
  ["M9", 69.360, 218.896],
  ["M9", 171.760, 206.896],
  ["M9", 171.760, 210.896],
  ["M9", 171.760, 214.896],
  ["M9", 171.760, 218.896],
  ["M9", 274.160, 206.896],
  ["M9", 274.160, 210.896],
  ["M9", 274.160, 214.896],
  ["M9", 274.160, 218.896],
  ["M9", 376.560, 206.896],
  ["M9", 376.560, 210.896],
  ["M9", 376.560, 214.896],
  ["M9", 376.560, 218.896],
  ["M9", 478.960, 206.896],
  ["M9", 478.960, 210.896],
  ["M9", 478.960, 214.896],
  ["M9", 478.960, 218.896],
  ["M9", 581.360, 206.896],
  ["M9", 581.360, 210.896],
  ["M9", 581.360, 214.896],
  ["M9", 581.360, 218.896],
  ["M9", 568.560, 206.896],
  ["M9", 568.560, 210.896],
  ["M9", 568.560, 214.896],
  ["M9", 568.560, 218.896],
  ["M9", 683.760, 206.896],
  ["M9", 683.760, 210.896],
  ["M9", 683.760, 214.896],
  ["M9", 683.760, 218.896],
  ["M9", 670.960, 206.896],
  ["M9", 670.960, 210.896],
  ["M9", 670.960, 214.896],
  ["M9", 670.960, 218.896],
]

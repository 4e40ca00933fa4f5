# ===========================================================================
# treehopper_bumps.toml : IR feed points under the top's bump pads
# ===========================================================================
# Written from the power grid by flow/treehopper/bump_sources.tcl (make pnr-bumps).

[power]
sources.VDD = [
  ["M9", 786.296, 25.375],
  ["M9", 786.296, 27.375],
  ["M9", 786.296, 29.375],
  ["M9", 786.296, 31.375],
  ["M9", 786.296, 33.375],
  ["M9", 786.296, 35.375],
  ["M9", 786.296, 37.375],
  ["M9", 786.296, 39.375],
  ["M9", 786.296, 75.375],
  ["M9", 786.296, 77.375],
  ["M9", 786.296, 79.375],
  ["M9", 786.296, 81.375],
  ["M9", 786.296, 83.375],
  ["M9", 786.296, 85.375],
  ["M9", 786.296, 87.375],
  ["M9", 786.296, 89.375],
  ["M9", 736.296, 25.375],
  ["M9", 736.296, 27.375],
  ["M9", 736.296, 29.375],
  ["M9", 736.296, 31.375],
  ["M9", 736.296, 33.375],
  ["M9", 736.296, 35.375],
  ["M9", 736.296, 37.375],
  ["M9", 736.296, 39.375],
  ["M9", 736.296, 75.375],
  ["M9", 736.296, 77.375],
  ["M9", 736.296, 79.375],
  ["M9", 736.296, 81.375],
  ["M9", 736.296, 83.375],
  ["M9", 736.296, 85.375],
  ["M9", 736.296, 87.375],
  ["M9", 736.296, 89.375],
  ["M9", 686.296, 25.375],
  ["M9", 686.296, 27.375],
  ["M9", 686.296, 29.375],
  ["M9", 686.296, 31.375],
  ["M9", 686.296, 33.375],
  ["M9", 686.296, 35.375],
  ["M9", 686.296, 37.375],
  ["M9", 686.296, 39.375],
  ["M9", 686.296, 75.375],
  ["M9", 686.296, 77.375],
  ["M9", 686.296, 79.375],
  ["M9", 686.296, 81.375],
  ["M9", 686.296, 83.375],
  ["M9", 686.296, 85.375],
  ["M9", 686.296, 87.375],
  ["M9", 686.296, 89.375],
  ["M9", 636.296, 25.375],
  ["M9", 636.296, 27.375],
  ["M9", 636.296, 29.375],
  ["M9", 636.296, 31.375],
  ["M9", 636.296, 33.375],
  ["M9", 636.296, 35.375],
  ["M9", 636.296, 37.375],
  ["M9", 636.296, 39.375],
  ["M9", 636.296, 75.375],
  ["M9", 636.296, 77.375],
  ["M9", 636.296, 79.375],
  ["M9", 636.296, 81.375],
  ["M9", 636.296, 83.375],
  ["M9", 636.296, 85.375],
  ["M9", 636.296, 87.375],
  ["M9", 636.296, 89.375],
  ["M9", 586.296, 25.375],
  ["M9", 586.296, 27.375],
  ["M9", 586.296, 29.375],
  ["M9", 586.296, 31.375],
  ["M9", 586.296, 33.375],
  ["M9", 586.296, 35.375],
  ["M9", 586.296, 37.375],
  ["M9", 586.296, 39.375],
  ["M9", 586.296, 75.375],
  ["M9", 586.296, 77.375],
  ["M9", 586.296, 79.375],
  ["M9", 586.296, 81.375],
  ["M9", 586.296, 83.375],
  ["M9", 586.296, 85.375],
  ["M9", 586.296, 87.375],
  ["M9", 586.296, 89.375],
  ["M9", 536.296, 25.375],
  ["M9", 536.296, 27.375],
  ["M9", 536.296, 29.375],
  ["M9", 536.296, 31.375],
  ["M9", 536.296, 33.375],
  ["M9", 536.296, 35.375],
  ["M9", 536.296, 37.375],
  ["M9", 536.296, 39.375],
  ["M9", 536.296, 75.375],
  ["M9", 536.296, 77.375],
  ["M9", 536.296, 79.375],
  ["M9", 536.296, 81.375],
  ["M9", 536.296, 83.375],
  ["M9", 536.296, 85.375],
  ["M9", 536.296, 87.375],
  ["M9", 536.296, 89.375],
  ["M9", 486.296, 25.375],
  ["M9", 486.296, 27.375],
  ["M9", 486.296, 29.375],
  ["M9", 486.296, 31.375],
  ["M9", 486.296, 33.375],
  ["M9", 486.296, 35.375],
  ["M9", 486.296, 37.375],
  ["M9", 486.296, 39.375],
  ["M9", 486.296, 75.375],
  ["M9", 486.296, 77.375],
  ["M9", 486.296, 79.375],
  ["M9", 486.296, 81.375],
  ["M9", 486.296, 83.375],
  ["M9", 486.296, 85.375],
  ["M9", 486.296, 87.375],
  ["M9", 486.296, 89.375],
  ["M9", 436.296, 25.375],
  ["M9", 436.296, 27.375],
  ["M9", 436.296, 29.375],
  ["M9", 436.296, 31.375],
  ["M9", 436.296, 33.375],
  ["M9", 436.296, 35.375],
  ["M9", 436.296, 37.375],
  ["M9", 436.296, 39.375],
  ["M9", 436.296, 75.375],
  ["M9", 436.296, 77.375],
  ["M9", 436.296, 79.375],
  ["M9", 436.296, 81.375],
  ["M9", 436.296, 83.375],
  ["M9", 436.296, 85.375],
  ["M9", 436.296, 87.375],
  ["M9", 436.296, 89.375],
  ["M9", 386.296, 25.375],
  ["M9", 386.296, 27.375],
  ["M9", 386.296, 29.375],
  ["M9", 386.296, 31.375],
  ["M9", 386.296, 33.375],
  ["M9", 386.296, 35.375],
  ["M9", 386.296, 37.375],
  ["M9", 386.296, 39.375],
  ["M9", 386.296, 75.375],
  ["M9", 386.296, 77.375],
  ["M9", 386.296, 79.375],
  ["M9", 386.296, 81.375],
  ["M9", 386.296, 83.375],
  ["M9", 386.296, 85.375],
  ["M9", 386.296, 87.375],
  ["M9", 386.296, 89.375],
  ["M9", 336.296, 25.375],
  ["M9", 336.296, 27.375],
  ["M9", 336.296, 29.375],
  ["M9", 336.296, 31.375],
  ["M9", 336.296, 33.375],
  ["M9", 336.296, 35.375],
  ["M9", 336.296, 37.375],
  ["M9", 336.296, 39.375],
  ["M9", 336.296, 75.375],
  ["M9", 336.296, 77.375],
  ["M9", 336.296, 79.375],
  ["M9", 336.296, 81.375],
  ["M9", 336.296, 83.375],
  ["M9", 336.296, 85.375],
  ["M9", 336.296, 87.375],
  ["M9", 336.296, 89.375],
  ["M9", 286.296, 25.375],
  ["M9", 286.296, 27.375],
  ["M9", 286.296, 29.375],
  ["M9", 286.296, 31.375],
  ["M9", 286.296, 33.375],
  ["M9", 286.296, 35.375],
  ["M9", 286.296, 37.375],
  ["M9", 286.296, 39.375],
  ["M9", 286.296, 75.375],
  ["M9", 286.296, 77.375],
  ["M9", 286.296, 79.375],
  ["M9", 286.296, 81.375],
  ["M9", 286.296, 83.375],
  ["M9", 286.296, 85.375],
  ["M9", 286.296, 87.375],
  ["M9", 286.296, 89.375],
  ["M9", 236.296, 25.375],
  ["M9", 236.296, 27.375],
  ["M9", 236.296, 29.375],
  ["M9", 236.296, 31.375],
  ["M9", 236.296, 33.375],
  ["M9", 236.296, 35.375],
  ["M9", 236.296, 37.375],
  ["M9", 236.296, 39.375],
  ["M9", 236.296, 75.375],
  ["M9", 236.296, 77.375],
  ["M9", 236.296, 79.375],
  ["M9", 236.296, 81.375],
  ["M9", 236.296, 83.375],
  ["M9", 236.296, 85.375],
  ["M9", 236.296, 87.375],
  ["M9", 236.296, 89.375],
  ["M9", 186.296, 25.375],
  ["M9", 186.296, 27.375],
  ["M9", 186.296, 29.375],
  ["M9", 186.296, 31.375],
  ["M9", 186.296, 33.375],
  ["M9", 186.296, 35.375],
  ["M9", 186.296, 37.375],
  ["M9", 186.296, 39.375],
  ["M9", 186.296, 75.375],
  ["M9", 186.296, 77.375],
  ["M9", 186.296, 79.375],
  ["M9", 186.296, 81.375],
  ["M9", 186.296, 83.375],
  ["M9", 186.296, 85.375],
  ["M9", 186.296, 87.375],
  ["M9", 186.296, 89.375],
  ["M9", 136.296, 25.375],
  ["M9", 136.296, 27.375],
  ["M9", 136.296, 29.375],
  ["M9", 136.296, 31.375],
  ["M9", 136.296, 33.375],
  ["M9", 136.296, 35.375],
  ["M9", 136.296, 37.375],
  ["M9", 136.296, 39.375],
  ["M9", 136.296, 75.375],
  ["M9", 136.296, 77.375],
  ["M9", 136.296, 79.375],
  ["M9", 136.296, 81.375],
  ["M9", 136.296, 83.375],
  ["M9", 136.296, 85.375],
  ["M9", 136.296, 87.375],
  ["M9", 136.296, 89.375],
  ["M9", 86.296, 25.375],
  ["M9", 86.296, 27.375],
  ["M9", 86.296, 29.375],
  ["M9", 86.296, 31.375],
  ["M9", 86.296, 33.375],
  ["M9", 86.296, 35.375],
  ["M9", 86.296, 37.375],
  ["M9", 86.296, 39.375],
  ["M9", 86.296, 75.375],
  ["M9", 86.296, 77.375],
  ["M9", 86.296, 79.375],
  ["M9", 86.296, 81.375],
  ["M9", 86.296, 83.375],
  ["M9", 86.296, 85.375],
  ["M9", 86.296, 87.375],
  ["M9", 86.296, 89.375],
  ["M9", 36.296, 25.375],
  ["M9", 36.296, 27.375],
  ["M9", 36.296, 29.375],
  ["M9", 36.296, 31.375],
  ["M9", 36.296, 33.375],
  ["M9", 36.296, 35.375],
  ["M9", 36.296, 37.375],
  ["M9", 36.296, 39.375],
  ["M9", 36.296, 75.375],
  ["M9", 36.296, 77.375],
  ["M9", 36.296, 79.375],
  ["M9", 36.296, 81.375],
  ["M9", 36.296, 83.375],
  ["M9", 36.296, 85.375],
  ["M9", 36.296, 87.375],
  ["M9", 36.296, 89.375],
]
sources.VSS = [
  ["M9", 761.296, 25.375],
  ["M9", 761.296, 27.375],
  ["M9", 761.296, 29.375],
  ["M9", 761.296, 31.375],
  ["M9", 761.296, 33.375],
  ["M9", 761.296, 35.375],
  ["M9", 761.296, 37.375],
  ["M9", 761.296, 39.375],
  ["M9", 761.296, 75.375],
  ["M9", 761.296, 77.375],
  ["M9", 761.296, 79.375],
  ["M9", 761.296, 81.375],
  ["M9", 761.296, 83.375],
  ["M9", 761.296, 85.375],
  ["M9", 761.296, 87.375],
  ["M9", 761.296, 89.375],
  ["M9", 711.296, 25.375],
  ["M9", 711.296, 27.375],
  ["M9", 711.296, 29.375],
  ["M9", 711.296, 31.375],
  ["M9", 711.296, 33.375],
  ["M9", 711.296, 35.375],
  ["M9", 711.296, 37.375],
  ["M9", 711.296, 39.375],
  ["M9", 711.296, 75.375],
  ["M9", 711.296, 77.375],
  ["M9", 711.296, 79.375],
  ["M9", 711.296, 81.375],
  ["M9", 711.296, 83.375],
  ["M9", 711.296, 85.375],
  ["M9", 711.296, 87.375],
  ["M9", 711.296, 89.375],
  ["M9", 661.296, 25.375],
  ["M9", 661.296, 27.375],
  ["M9", 661.296, 29.375],
  ["M9", 661.296, 31.375],
  ["M9", 661.296, 33.375],
  ["M9", 661.296, 35.375],
  ["M9", 661.296, 37.375],
  ["M9", 661.296, 39.375],
  ["M9", 661.296, 75.375],
  ["M9", 661.296, 77.375],
  ["M9", 661.296, 79.375],
  ["M9", 661.296, 81.375],
  ["M9", 661.296, 83.375],
  ["M9", 661.296, 85.375],
  ["M9", 661.296, 87.375],
  ["M9", 661.296, 89.375],
  ["M9", 611.296, 25.375],
  ["M9", 611.296, 27.375],
  ["M9", 611.296, 29.375],
  ["M9", 611.296, 31.375],
  ["M9", 611.296, 33.375],
  ["M9", 611.296, 35.375],
  ["M9", 611.296, 37.375],
  ["M9", 611.296, 39.375],
  ["M9", 611.296, 75.375],
  ["M9", 611.296, 77.375],
  ["M9", 611.296, 79.375],
  ["M9", 611.296, 81.375],
  ["M9", 611.296, 83.375],
  ["M9", 611.296, 85.375],
  ["M9", 611.296, 87.375],
  ["M9", 611.296, 89.375],
  ["M9", 561.296, 25.375],
  ["M9", 561.296, 27.375],
  ["M9", 561.296, 29.375],
  ["M9", 561.296, 31.375],
  ["M9", 561.296, 33.375],
  ["M9", 561.296, 35.375],
  ["M9", 561.296, 37.375],
  ["M9", 561.296, 39.375],
  ["M9", 561.296, 75.375],
  ["M9", 561.296, 77.375],
  ["M9", 561.296, 79.375],
  ["M9", 561.296, 81.375],
  ["M9", 561.296, 83.375],
  ["M9", 561.296, 85.375],
  ["M9", 561.296, 87.375],
  ["M9", 561.296, 89.375],
  ["M9", 511.296, 25.375],
  ["M9", 511.296, 27.375],
  ["M9", 511.296, 29.375],
  ["M9", 511.296, 31.375],
  ["M9", 511.296, 33.375],
  ["M9", 511.296, 35.375],
  ["M9", 511.296, 37.375],
  ["M9", 511.296, 39.375],
  ["M9", 511.296, 75.375],
  ["M9", 511.296, 77.375],
  ["M9", 511.296, 79.375],
  ["M9", 511.296, 81.375],
  ["M9", 511.296, 83.375],
  ["M9", 511.296, 85.375],
  ["M9", 511.296, 87.375],
  ["M9", 511.296, 89.375],
  ["M9", 461.296, 25.375],
  ["M9", 461.296, 27.375],
  ["M9", 461.296, 29.375],
  ["M9", 461.296, 31.375],
  ["M9", 461.296, 33.375],
  ["M9", 461.296, 35.375],
  ["M9", 461.296, 37.375],
  ["M9", 461.296, 39.375],
  ["M9", 461.296, 75.375],
  ["M9", 461.296, 77.375],
  ["M9", 461.296, 79.375],
  ["M9", 461.296, 81.375],
  ["M9", 461.296, 83.375],
  ["M9", 461.296, 85.375],
  ["M9", 461.296, 87.375],
  ["M9", 461.296, 89.375],
  ["M9", 411.296, 25.375],
  ["M9", 411.296, 27.375],
  ["M9", 411.296, 29.375],
  ["M9", 411.296, 31.375],
  ["M9", 411.296, 33.375],
  ["M9", 411.296, 35.375],
  ["M9", 411.296, 37.375],
  ["M9", 411.296, 39.375],
  ["M9", 411.296, 75.375],
  ["M9", 411.296, 77.375],
  ["M9", 411.296, 79.375],
  ["M9", 411.296, 81.375],
  ["M9", 411.296, 83.375],
  ["M9", 411.296, 85.375],
  ["M9", 411.296, 87.375],
  ["M9", 411.296, 89.375],
  ["M9", 361.296, 25.375],
  ["M9", 361.296, 27.375],
  ["M9", 361.296, 29.375],
  ["M9", 361.296, 31.375],
  ["M9", 361.296, 33.375],
  ["M9", 361.296, 35.375],
  ["M9", 361.296, 37.375],
  ["M9", 361.296, 39.375],
  ["M9", 361.296, 75.375],
  ["M9", 361.296, 77.375],
  ["M9", 361.296, 79.375],
  ["M9", 361.296, 81.375],
  ["M9", 361.296, 83.375],
  ["M9", 361.296, 85.375],
  ["M9", 361.296, 87.375],
  ["M9", 361.296, 89.375],
  ["M9", 311.296, 25.375],
  ["M9", 311.296, 27.375],
  ["M9", 311.296, 29.375],
  ["M9", 311.296, 31.375],
  ["M9", 311.296, 33.375],
  ["M9", 311.296, 35.375],
  ["M9", 311.296, 37.375],
  ["M9", 311.296, 39.375],
  ["M9", 311.296, 75.375],
  ["M9", 311.296, 77.375],
  ["M9", 311.296, 79.375],
  ["M9", 311.296, 81.375],
  ["M9", 311.296, 83.375],
  ["M9", 311.296, 85.375],
  ["M9", 311.296, 87.375],
  ["M9", 311.296, 89.375],
  ["M9", 261.296, 25.375],
  ["M9", 261.296, 27.375],
  ["M9", 261.296, 29.375],
  ["M9", 261.296, 31.375],
  ["M9", 261.296, 33.375],
  ["M9", 261.296, 35.375],
  ["M9", 261.296, 37.375],
  ["M9", 261.296, 39.375],
  ["M9", 261.296, 75.375],
  ["M9", 261.296, 77.375],
  ["M9", 261.296, 79.375],
  ["M9", 261.296, 81.375],
  ["M9", 261.296, 83.375],
  ["M9", 261.296, 85.375],
  ["M9", 261.296, 87.375],
  ["M9", 261.296, 89.375],
  ["M9", 211.296, 25.375],
  ["M9", 211.296, 27.375],
  ["M9", 211.296, 29.375],
  ["M9", 211.296, 31.375],
  ["M9", 211.296, 33.375],
  ["M9", 211.296, 35.375],
  ["M9", 211.296, 37.375],
  ["M9", 211.296, 39.375],
  ["M9", 211.296, 75.375],
  ["M9", 211.296, 77.375],
  ["M9", 211.296, 79.375],
  ["M9", 211.296, 81.375],
  ["M9", 211.296, 83.375],
  ["M9", 211.296, 85.375],
  ["M9", 211.296, 87.375],
  ["M9", 211.296, 89.375],
  ["M9", 161.296, 25.375],
  ["M9", 161.296, 27.375],
  ["M9", 161.296, 29.375],
  ["M9", 161.296, 31.375],
  ["M9", 161.296, 33.375],
  ["M9", 161.296, 35.375],
  ["M9", 161.296, 37.375],
  ["M9", 161.296, 39.375],
  ["M9", 161.296, 75.375],
  ["M9", 161.296, 77.375],
  ["M9", 161.296, 79.375],
  ["M9", 161.296, 81.375],
  ["M9", 161.296, 83.375],
  ["M9", 161.296, 85.375],
  ["M9", 161.296, 87.375],
  ["M9", 161.296, 89.375],
  ["M9", 111.296, 25.375],
  ["M9", 111.296, 27.375],
  ["M9", 111.296, 29.375],
  ["M9", 111.296, 31.375],
  ["M9", 111.296, 33.375],
  ["M9", 111.296, 35.375],
  ["M9", 111.296, 37.375],
  ["M9", 111.296, 39.375],
  ["M9", 111.296, 75.375],
  ["M9", 111.296, 77.375],
  ["M9", 111.296, 79.375],
  ["M9", 111.296, 81.375],
  ["M9", 111.296, 83.375],
  ["M9", 111.296, 85.375],
  ["M9", 111.296, 87.375],
  ["M9", 111.296, 89.375],
  ["M9", 61.296, 25.375],
  ["M9", 61.296, 27.375],
  ["M9", 61.296, 29.375],
  ["M9", 61.296, 31.375],
  ["M9", 61.296, 33.375],
  ["M9", 61.296, 35.375],
  ["M9", 61.296, 37.375],
  ["M9", 61.296, 39.375],
  ["M9", 61.296, 75.375],
  ["M9", 61.296, 77.375],
  ["M9", 61.296, 79.375],
  ["M9", 61.296, 81.375],
  ["M9", 61.296, 83.375],
  ["M9", 61.296, 85.375],
  ["M9", 61.296, 87.375],
  ["M9", 61.296, 89.375],
  ["M9", 11.296, 25.375],
  ["M9", 11.296, 27.375],
  ["M9", 11.296, 29.375],
  ["M9", 11.296, 31.375],
  ["M9", 11.296, 33.375],
  ["M9", 11.296, 35.375],
  ["M9", 11.296, 37.375],
  ["M9", 11.296, 39.375],
  ["M9", 11.296, 75.375],
  ["M9", 11.296, 77.375],
  ["M9", 11.296, 79.375],
  ["M9", 11.296, 81.375],
  ["M9", 11.296, 83.375],
  ["M9", 11.296, 85.375],
  ["M9", 11.296, 87.375],
  ["M9", 11.296, 89.375],
]

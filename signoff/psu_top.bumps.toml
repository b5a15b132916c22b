# written by flow/py/bumps.py from the top's M9 straps: one 16 um bump every 50 um along
# each strap, VDD and VSS staggered, each bump fed at three points on the strap under its pad
[power]
sources.VDD = [
  ["M9", 37.160, 44.000],
  ["M9", 37.160, 50.000],
  ["M9", 37.160, 56.000],
  ["M9", 37.160, 94.000],
  ["M9", 37.160, 100.000],
  ["M9", 37.160, 106.000],
  ["M9", 37.160, 144.000],
  ["M9", 37.160, 150.000],
  ["M9", 37.160, 156.000],
  ["M9", 37.160, 194.000],
  ["M9", 37.160, 200.000],
  ["M9", 37.160, 206.000],
  ["M9", 37.160, 244.000],
  ["M9", 37.160, 250.000],
  ["M9", 37.160, 256.000],
  ["M9", 87.160, 44.000],
  ["M9", 87.160, 50.000],
  ["M9", 87.160, 56.000],
  ["M9", 87.160, 94.000],
  ["M9", 87.160, 100.000],
  ["M9", 87.160, 106.000],
  ["M9", 87.160, 144.000],
  ["M9", 87.160, 150.000],
  ["M9", 87.160, 156.000],
  ["M9", 87.160, 194.000],
  ["M9", 87.160, 200.000],
  ["M9", 87.160, 206.000],
  ["M9", 87.160, 244.000],
  ["M9", 87.160, 250.000],
  ["M9", 87.160, 256.000],
  ["M9", 137.160, 44.000],
  ["M9", 137.160, 50.000],
  ["M9", 137.160, 56.000],
  ["M9", 137.160, 94.000],
  ["M9", 137.160, 100.000],
  ["M9", 137.160, 106.000],
  ["M9", 137.160, 144.000],
  ["M9", 137.160, 150.000],
  ["M9", 137.160, 156.000],
  ["M9", 137.160, 194.000],
  ["M9", 137.160, 200.000],
  ["M9", 137.160, 206.000],
  ["M9", 137.160, 244.000],
  ["M9", 137.160, 250.000],
  ["M9", 137.160, 256.000],
  ["M9", 187.160, 44.000],
  ["M9", 187.160, 50.000],
  ["M9", 187.160, 56.000],
  ["M9", 187.160, 94.000],
  ["M9", 187.160, 100.000],
  ["M9", 187.160, 106.000],
  ["M9", 187.160, 144.000],
  ["M9", 187.160, 150.000],
  ["M9", 187.160, 156.000],
  ["M9", 187.160, 194.000],
  ["M9", 187.160, 200.000],
  ["M9", 187.160, 206.000],
  ["M9", 187.160, 244.000],
  ["M9", 187.160, 250.000],
  ["M9", 187.160, 256.000],
  ["M9", 237.160, 44.000],
  ["M9", 237.160, 50.000],
  ["M9", 237.160, 56.000],
  ["M9", 237.160, 94.000],
  ["M9", 237.160, 100.000],
  ["M9", 237.160, 106.000],
  ["M9", 237.160, 144.000],
  ["M9", 237.160, 150.000],
  ["M9", 237.160, 156.000],
  ["M9", 237.160, 194.000],
  ["M9", 237.160, 200.000],
  ["M9", 237.160, 206.000],
  ["M9", 237.160, 244.000],
  ["M9", 237.160, 250.000],
  ["M9", 237.160, 256.000],
  ["M9", 287.160, 44.000],
  ["M9", 287.160, 50.000],
  ["M9", 287.160, 56.000],
  ["M9", 287.160, 94.000],
  ["M9", 287.160, 100.000],
  ["M9", 287.160, 106.000],
  ["M9", 287.160, 144.000],
  ["M9", 287.160, 150.000],
  ["M9", 287.160, 156.000],
  ["M9", 287.160, 194.000],
  ["M9", 287.160, 200.000],
  ["M9", 287.160, 206.000],
  ["M9", 287.160, 244.000],
  ["M9", 287.160, 250.000],
  ["M9", 287.160, 256.000],
  ["M9", 337.160, 44.000],
  ["M9", 337.160, 50.000],
  ["M9", 337.160, 56.000],
  ["M9", 337.160, 94.000],
  ["M9", 337.160, 100.000],
  ["M9", 337.160, 106.000],
  ["M9", 337.160, 144.000],
  ["M9", 337.160, 150.000],
  ["M9", 337.160, 156.000],
  ["M9", 337.160, 194.000],
  ["M9", 337.160, 200.000],
  ["M9", 337.160, 206.000],
  ["M9", 337.160, 244.000],
  ["M9", 337.160, 250.000],
  ["M9", 337.160, 256.000],
  ["M9", 387.160, 44.000],
  ["M9", 387.160, 50.000],
  ["M9", 387.160, 56.000],
  ["M9", 387.160, 94.000],
  ["M9", 387.160, 100.000],
  ["M9", 387.160, 106.000],
  ["M9", 387.160, 144.000],
  ["M9", 387.160, 150.000],
  ["M9", 387.160, 156.000],
  ["M9", 387.160, 194.000],
  ["M9", 387.160, 200.000],
  ["M9", 387.160, 206.000],
  ["M9", 387.160, 244.000],
  ["M9", 387.160, 250.000],
  ["M9", 387.160, 256.000],
  ["M9", 437.160, 44.000],
  ["M9", 437.160, 50.000],
  ["M9", 437.160, 56.000],
  ["M9", 437.160, 94.000],
  ["M9", 437.160, 100.000],
  ["M9", 437.160, 106.000],
  ["M9", 437.160, 144.000],
  ["M9", 437.160, 150.000],
  ["M9", 437.160, 156.000],
  ["M9", 437.160, 194.000],
  ["M9", 437.160, 200.000],
  ["M9", 437.160, 206.000],
  ["M9", 437.160, 244.000],
  ["M9", 437.160, 250.000],
  ["M9", 437.160, 256.000],
  ["M9", 487.160, 44.000],
  ["M9", 487.160, 50.000],
  ["M9", 487.160, 56.000],
  ["M9", 487.160, 94.000],
  ["M9", 487.160, 100.000],
  ["M9", 487.160, 106.000],
  ["M9", 487.160, 144.000],
  ["M9", 487.160, 150.000],
  ["M9", 487.160, 156.000],
  ["M9", 487.160, 194.000],
  ["M9", 487.160, 200.000],
  ["M9", 487.160, 206.000],
  ["M9", 487.160, 244.000],
  ["M9", 487.160, 250.000],
  ["M9", 487.160, 256.000],
  ["M9", 537.160, 44.000],
  ["M9", 537.160, 50.000],
  ["M9", 537.160, 56.000],
  ["M9", 537.160, 94.000],
  ["M9", 537.160, 100.000],
  ["M9", 537.160, 106.000],
  ["M9", 537.160, 144.000],
  ["M9", 537.160, 150.000],
  ["M9", 537.160, 156.000],
  ["M9", 537.160, 194.000],
  ["M9", 537.160, 200.000],
  ["M9", 537.160, 206.000],
  ["M9", 537.160, 244.000],
  ["M9", 537.160, 250.000],
  ["M9", 537.160, 256.000],
]
sources.VSS = [
  ["M9", 12.160, 19.000],
  ["M9", 12.160, 25.000],
  ["M9", 12.160, 31.000],
  ["M9", 12.160, 69.000],
  ["M9", 12.160, 75.000],
  ["M9", 12.160, 81.000],
  ["M9", 12.160, 119.000],
  ["M9", 12.160, 125.000],
  ["M9", 12.160, 131.000],
  ["M9", 12.160, 169.000],
  ["M9", 12.160, 175.000],
  ["M9", 12.160, 181.000],
  ["M9", 12.160, 219.000],
  ["M9", 12.160, 225.000],
  ["M9", 12.160, 231.000],
  ["M9", 62.160, 19.000],
  ["M9", 62.160, 25.000],
  ["M9", 62.160, 31.000],
  ["M9", 62.160, 69.000],
  ["M9", 62.160, 75.000],
  ["M9", 62.160, 81.000],
  ["M9", 62.160, 119.000],
  ["M9", 62.160, 125.000],
  ["M9", 62.160, 131.000],
  ["M9", 62.160, 169.000],
  ["M9", 62.160, 175.000],
  ["M9", 62.160, 181.000],
  ["M9", 62.160, 219.000],
  ["M9", 62.160, 225.000],
  ["M9", 62.160, 231.000],
  ["M9", 112.160, 19.000],
  ["M9", 112.160, 25.000],
  ["M9", 112.160, 31.000],
  ["M9", 112.160, 69.000],
  ["M9", 112.160, 75.000],
  ["M9", 112.160, 81.000],
  ["M9", 112.160, 119.000],
  ["M9", 112.160, 125.000],
  ["M9", 112.160, 131.000],
  ["M9", 112.160, 169.000],
  ["M9", 112.160, 175.000],
  ["M9", 112.160, 181.000],
  ["M9", 112.160, 219.000],
  ["M9", 112.160, 225.000],
  ["M9", 112.160, 231.000],
  ["M9", 162.160, 19.000],
  ["M9", 162.160, 25.000],
  ["M9", 162.160, 31.000],
  ["M9", 162.160, 69.000],
  ["M9", 162.160, 75.000],
  ["M9", 162.160, 81.000],
  ["M9", 162.160, 119.000],
  ["M9", 162.160, 125.000],
  ["M9", 162.160, 131.000],
  ["M9", 162.160, 169.000],
  ["M9", 162.160, 175.000],
  ["M9", 162.160, 181.000],
  ["M9", 162.160, 219.000],
  ["M9", 162.160, 225.000],
  ["M9", 162.160, 231.000],
  ["M9", 212.160, 19.000],
  ["M9", 212.160, 25.000],
  ["M9", 212.160, 31.000],
  ["M9", 212.160, 69.000],
  ["M9", 212.160, 75.000],
  ["M9", 212.160, 81.000],
  ["M9", 212.160, 119.000],
  ["M9", 212.160, 125.000],
  ["M9", 212.160, 131.000],
  ["M9", 212.160, 169.000],
  ["M9", 212.160, 175.000],
  ["M9", 212.160, 181.000],
  ["M9", 212.160, 219.000],
  ["M9", 212.160, 225.000],
  ["M9", 212.160, 231.000],
  ["M9", 262.160, 19.000],
  ["M9", 262.160, 25.000],
  ["M9", 262.160, 31.000],
  ["M9", 262.160, 69.000],
  ["M9", 262.160, 75.000],
  ["M9", 262.160, 81.000],
  ["M9", 262.160, 119.000],
  ["M9", 262.160, 125.000],
  ["M9", 262.160, 131.000],
  ["M9", 262.160, 169.000],
  ["M9", 262.160, 175.000],
  ["M9", 262.160, 181.000],
  ["M9", 262.160, 219.000],
  ["M9", 262.160, 225.000],
  ["M9", 262.160, 231.000],
  ["M9", 312.160, 19.000],
  ["M9", 312.160, 25.000],
  ["M9", 312.160, 31.000],
  ["M9", 312.160, 69.000],
  ["M9", 312.160, 75.000],
  ["M9", 312.160, 81.000],
  ["M9", 312.160, 119.000],
  ["M9", 312.160, 125.000],
  ["M9", 312.160, 131.000],
  ["M9", 312.160, 169.000],
  ["M9", 312.160, 175.000],
  ["M9", 312.160, 181.000],
  ["M9", 312.160, 219.000],
  ["M9", 312.160, 225.000],
  ["M9", 312.160, 231.000],
  ["M9", 362.160, 19.000],
  ["M9", 362.160, 25.000],
  ["M9", 362.160, 31.000],
  ["M9", 362.160, 69.000],
  ["M9", 362.160, 75.000],
  ["M9", 362.160, 81.000],
  ["M9", 362.160, 119.000],
  ["M9", 362.160, 125.000],
  ["M9", 362.160, 131.000],
  ["M9", 362.160, 169.000],
  ["M9", 362.160, 175.000],
  ["M9", 362.160, 181.000],
  ["M9", 362.160, 219.000],
  ["M9", 362.160, 225.000],
  ["M9", 362.160, 231.000],
  ["M9", 412.160, 19.000],
  ["M9", 412.160, 25.000],
  ["M9", 412.160, 31.000],
  ["M9", 412.160, 69.000],
  ["M9", 412.160, 75.000],
  ["M9", 412.160, 81.000],
  ["M9", 412.160, 119.000],
  ["M9", 412.160, 125.000],
  ["M9", 412.160, 131.000],
  ["M9", 412.160, 169.000],
  ["M9", 412.160, 175.000],
  ["M9", 412.160, 181.000],
  ["M9", 412.160, 219.000],
  ["M9", 412.160, 225.000],
  ["M9", 412.160, 231.000],
  ["M9", 462.160, 19.000],
  ["M9", 462.160, 25.000],
  ["M9", 462.160, 31.000],
  ["M9", 462.160, 69.000],
  ["M9", 462.160, 75.000],
  ["M9", 462.160, 81.000],
  ["M9", 462.160, 119.000],
  ["M9", 462.160, 125.000],
  ["M9", 462.160, 131.000],
  ["M9", 462.160, 169.000],
  ["M9", 462.160, 175.000],
  ["M9", 462.160, 181.000],
  ["M9", 462.160, 219.000],
  ["M9", 462.160, 225.000],
  ["M9", 462.160, 231.000],
  ["M9", 512.160, 19.000],
  ["M9", 512.160, 25.000],
  ["M9", 512.160, 31.000],
  ["M9", 512.160, 69.000],
  ["M9", 512.160, 75.000],
  ["M9", 512.160, 81.000],
  ["M9", 512.160, 119.000],
  ["M9", 512.160, 125.000],
  ["M9", 512.160, 131.000],
  ["M9", 512.160, 169.000],
  ["M9", 512.160, 175.000],
  ["M9", 512.160, 181.000],
  ["M9", 512.160, 219.000],
  ["M9", 512.160, 225.000],
  ["M9", 512.160, 231.000],
]

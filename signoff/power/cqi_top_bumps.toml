# Top bump feed points
# Written by make bump-sources from the M9 bump pins of the top's power grid
# Die 846.720 x 210.330 um

[power.sources]
VDD = [
  ["M9", 15.610, 30.165],
  ["M9", 15.610, 130.165],
  ["M9", 25.060, 30.165],
  ["M9", 25.060, 130.165],
  ["M9", 65.610, 80.165],
  ["M9", 65.610, 180.165],
  ["M9", 75.060, 80.165],
  ["M9", 75.060, 180.165],
  ["M9", 115.610, 30.165],
  ["M9", 115.610, 130.165],
  ["M9", 125.060, 30.165],
  ["M9", 125.060, 130.165],
  ["M9", 165.610, 80.165],
  ["M9", 165.610, 180.165],
  ["M9", 175.060, 80.165],
  ["M9", 175.060, 180.165],
  ["M9", 215.610, 30.165],
  ["M9", 215.610, 130.165],
  ["M9", 225.060, 30.165],
  ["M9", 225.060, 130.165],
  ["M9", 265.610, 80.165],
  ["M9", 265.610, 180.165],
  ["M9", 275.060, 80.165],
  ["M9", 275.060, 180.165],
  ["M9", 315.610, 30.165],
  ["M9", 315.610, 130.165],
  ["M9", 325.060, 30.165],
  ["M9", 325.060, 130.165],
  ["M9", 365.610, 80.165],
  ["M9", 365.610, 180.165],
  ["M9", 375.060, 80.165],
  ["M9", 375.060, 180.165],
  ["M9", 415.610, 30.165],
  ["M9", 415.610, 130.165],
  ["M9", 425.060, 30.165],
  ["M9", 425.060, 130.165],
  ["M9", 465.610, 80.165],
  ["M9", 465.610, 180.165],
  ["M9", 475.060, 80.165],
  ["M9", 475.060, 180.165],
  ["M9", 515.610, 30.165],
  ["M9", 515.610, 130.165],
  ["M9", 525.060, 30.165],
  ["M9", 525.060, 130.165],
  ["M9", 565.610, 80.165],
  ["M9", 565.610, 180.165],
  ["M9", 575.060, 80.165],
  ["M9", 575.060, 180.165],
  ["M9", 615.610, 30.165],
  ["M9", 615.610, 130.165],
  ["M9", 625.060, 30.165],
  ["M9", 625.060, 130.165],
  ["M9", 665.610, 80.165],
  ["M9", 665.610, 180.165],
  ["M9", 675.060, 80.165],
  ["M9", 675.060, 180.165],
  ["M9", 715.610, 30.165],
  ["M9", 715.610, 130.165],
  ["M9", 725.060, 30.165],
  ["M9", 725.060, 130.165],
  ["M9", 765.610, 80.165],
  ["M9", 765.610, 180.165],
  ["M9", 775.060, 80.165],
  ["M9", 775.060, 180.165],
  ["M9", 815.610, 30.165],
  ["M9", 815.610, 130.165],
  ["M9", 825.060, 30.165],
  ["M9", 825.060, 130.165],
]
VSS = [
  ["M9", 20.060, 80.165],
  ["M9", 20.060, 180.165],
  ["M9", 30.060, 80.165],
  ["M9", 30.060, 180.165],
  ["M9", 70.060, 30.165],
  ["M9", 70.060, 130.165],
  ["M9", 80.060, 30.165],
  ["M9", 80.060, 130.165],
  ["M9", 120.060, 80.165],
  ["M9", 120.060, 180.165],
  ["M9", 130.060, 80.165],
  ["M9", 130.060, 180.165],
  ["M9", 170.060, 30.165],
  ["M9", 170.060, 130.165],
  ["M9", 180.060, 30.165],
  ["M9", 180.060, 130.165],
  ["M9", 220.060, 80.165],
  ["M9", 220.060, 180.165],
  ["M9", 230.060, 80.165],
  ["M9", 230.060, 180.165],
  ["M9", 270.060, 30.165],
  ["M9", 270.060, 130.165],
  ["M9", 280.060, 30.165],
  ["M9", 280.060, 130.165],
  ["M9", 320.060, 80.165],
  ["M9", 320.060, 180.165],
  ["M9", 330.060, 80.165],
  ["M9", 330.060, 180.165],
  ["M9", 370.060, 30.165],
  ["M9", 370.060, 130.165],
  ["M9", 380.060, 30.165],
  ["M9", 380.060, 130.165],
  ["M9", 420.060, 80.165],
  ["M9", 420.060, 180.165],
  ["M9", 430.060, 80.165],
  ["M9", 430.060, 180.165],
  ["M9", 470.060, 30.165],
  ["M9", 470.060, 130.165],
  ["M9", 480.060, 30.165],
  ["M9", 480.060, 130.165],
  ["M9", 520.060, 80.165],
  ["M9", 520.060, 180.165],
  ["M9", 530.060, 80.165],
  ["M9", 530.060, 180.165],
  ["M9", 570.060, 30.165],
  ["M9", 570.060, 130.165],
  ["M9", 580.060, 30.165],
  ["M9", 580.060, 130.165],
  ["M9", 620.060, 80.165],
  ["M9", 620.060, 180.165],
  ["M9", 630.060, 80.165],
  ["M9", 630.060, 180.165],
  ["M9", 670.060, 30.165],
  ["M9", 670.060, 130.165],
  ["M9", 680.060, 30.165],
  ["M9", 680.060, 130.165],
  ["M9", 720.060, 80.165],
  ["M9", 720.060, 180.165],
  ["M9", 730.060, 80.165],
  ["M9", 730.060, 180.165],
  ["M9", 770.060, 30.165],
  ["M9", 770.060, 130.165],
  ["M9", 780.060, 30.165],
  ["M9", 780.060, 130.165],
  ["M9", 820.060, 80.165],
  ["M9", 820.060, 180.165],
  ["M9", 830.060, 80.165],
  ["M9", 830.060, 180.165],
]

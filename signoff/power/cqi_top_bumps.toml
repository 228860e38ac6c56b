# Top bump feed points
# Written by make bump-sources from the M9 bump pins of the top's power grid
# Die 846.720 x 210.330 um

[power.sources]
VDD = [
  ["M9", 15.610, 23.165],
  ["M9", 15.610, 25.165],
  ["M9", 15.610, 27.165],
  ["M9", 15.610, 29.165],
  ["M9", 15.610, 31.165],
  ["M9", 15.610, 33.165],
  ["M9", 15.610, 35.165],
  ["M9", 15.610, 37.165],
  ["M9", 15.610, 123.165],
  ["M9", 15.610, 125.165],
  ["M9", 15.610, 127.165],
  ["M9", 15.610, 129.165],
  ["M9", 15.610, 131.165],
  ["M9", 15.610, 133.165],
  ["M9", 15.610, 135.165],
  ["M9", 15.610, 137.165],
  ["M9", 25.060, 23.165],
  ["M9", 25.060, 25.165],
  ["M9", 25.060, 27.165],
  ["M9", 25.060, 29.165],
  ["M9", 25.060, 31.165],
  ["M9", 25.060, 33.165],
  ["M9", 25.060, 35.165],
  ["M9", 25.060, 37.165],
  ["M9", 25.060, 123.165],
  ["M9", 25.060, 125.165],
  ["M9", 25.060, 127.165],
  ["M9", 25.060, 129.165],
  ["M9", 25.060, 131.165],
  ["M9", 25.060, 133.165],
  ["M9", 25.060, 135.165],
  ["M9", 25.060, 137.165],
  ["M9", 65.610, 73.165],
  ["M9", 65.610, 75.165],
  ["M9", 65.610, 77.165],
  ["M9", 65.610, 79.165],
  ["M9", 65.610, 81.165],
  ["M9", 65.610, 83.165],
  ["M9", 65.610, 85.165],
  ["M9", 65.610, 87.165],
  ["M9", 65.610, 173.165],
  ["M9", 65.610, 175.165],
  ["M9", 65.610, 177.165],
  ["M9", 65.610, 179.165],
  ["M9", 65.610, 181.165],
  ["M9", 65.610, 183.165],
  ["M9", 65.610, 185.165],
  ["M9", 65.610, 187.165],
  ["M9", 75.060, 73.165],
  ["M9", 75.060, 75.165],
  ["M9", 75.060, 77.165],
  ["M9", 75.060, 79.165],
  ["M9", 75.060, 81.165],
  ["M9", 75.060, 83.165],
  ["M9", 75.060, 85.165],
  ["M9", 75.060, 87.165],
  ["M9", 75.060, 173.165],
  ["M9", 75.060, 175.165],
  ["M9", 75.060, 177.165],
  ["M9", 75.060, 179.165],
  ["M9", 75.060, 181.165],
  ["M9", 75.060, 183.165],
  ["M9", 75.060, 185.165],
  ["M9", 75.060, 187.165],
  ["M9", 115.610, 23.165],
  ["M9", 115.610, 25.165],
  ["M9", 115.610, 27.165],
  ["M9", 115.610, 29.165],
  ["M9", 115.610, 31.165],
  ["M9", 115.610, 33.165],
  ["M9", 115.610, 35.165],
  ["M9", 115.610, 37.165],
  ["M9", 115.610, 123.165],
  ["M9", 115.610, 125.165],
  ["M9", 115.610, 127.165],
  ["M9", 115.610, 129.165],
  ["M9", 115.610, 131.165],
  ["M9", 115.610, 133.165],
  ["M9", 115.610, 135.165],
  ["M9", 115.610, 137.165],
  ["M9", 125.060, 23.165],
  ["M9", 125.060, 25.165],
  ["M9", 125.060, 27.165],
  ["M9", 125.060, 29.165],
  ["M9", 125.060, 31.165],
  ["M9", 125.060, 33.165],
  ["M9", 125.060, 35.165],
  ["M9", 125.060, 37.165],
  ["M9", 125.060, 123.165],
  ["M9", 125.060, 125.165],
  ["M9", 125.060, 127.165],
  ["M9", 125.060, 129.165],
  ["M9", 125.060, 131.165],
  ["M9", 125.060, 133.165],
  ["M9", 125.060, 135.165],
  ["M9", 125.060, 137.165],
  ["M9", 165.610, 73.165],
  ["M9", 165.610, 75.165],
  ["M9", 165.610, 77.165],
  ["M9", 165.610, 79.165],
  ["M9", 165.610, 81.165],
  ["M9", 165.610, 83.165],
  ["M9", 165.610, 85.165],
  ["M9", 165.610, 87.165],
  ["M9", 165.610, 173.165],
  ["M9", 165.610, 175.165],
  ["M9", 165.610, 177.165],
  ["M9", 165.610, 179.165],
  ["M9", 165.610, 181.165],
  ["M9", 165.610, 183.165],
  ["M9", 165.610, 185.165],
  ["M9", 165.610, 187.165],
  ["M9", 175.060, 73.165],
  ["M9", 175.060, 75.165],
  ["M9", 175.060, 77.165],
  ["M9", 175.060, 79.165],
  ["M9", 175.060, 81.165],
  ["M9", 175.060, 83.165],
  ["M9", 175.060, 85.165],
  ["M9", 175.060, 87.165],
  ["M9", 175.060, 173.165],
  ["M9", 175.060, 175.165],
  ["M9", 175.060, 177.165],
  ["M9", 175.060, 179.165],
  ["M9", 175.060, 181.165],
  ["M9", 175.060, 183.165],
  ["M9", 175.060, 185.165],
  ["M9", 175.060, 187.165],
  ["M9", 215.610, 23.165],
  ["M9", 215.610, 25.165],
  ["M9", 215.610, 27.165],
  ["M9", 215.610, 29.165],
  ["M9", 215.610, 31.165],
  ["M9", 215.610, 33.165],
  ["M9", 215.610, 35.165],
  ["M9", 215.610, 37.165],
  ["M9", 215.610, 123.165],
  ["M9", 215.610, 125.165],
  ["M9", 215.610, 127.165],
  ["M9", 215.610, 129.165],
  ["M9", 215.610, 131.165],
  ["M9", 215.610, 133.165],
  ["M9", 215.610, 135.165],
  ["M9", 215.610, 137.165],
  ["M9", 225.060, 23.165],
  ["M9", 225.060, 25.165],
  ["M9", 225.060, 27.165],
  ["M9", 225.060, 29.165],
  ["M9", 225.060, 31.165],
  ["M9", 225.060, 33.165],
  ["M9", 225.060, 35.165],
  ["M9", 225.060, 37.165],
  ["M9", 225.060, 123.165],
  ["M9", 225.060, 125.165],
  ["M9", 225.060, 127.165],
  ["M9", 225.060, 129.165],
  ["M9", 225.060, 131.165],
  ["M9", 225.060, 133.165],
  ["M9", 225.060, 135.165],
  ["M9", 225.060, 137.165],
  ["M9", 265.610, 73.165],
  ["M9", 265.610, 75.165],
  ["M9", 265.610, 77.165],
  ["M9", 265.610, 79.165],
  ["M9", 265.610, 81.165],
  ["M9", 265.610, 83.165],
  ["M9", 265.610, 85.165],
  ["M9", 265.610, 87.165],
  ["M9", 265.610, 173.165],
  ["M9", 265.610, 175.165],
  ["M9", 265.610, 177.165],
  ["M9", 265.610, 179.165],
  ["M9", 265.610, 181.165],
  ["M9", 265.610, 183.165],
  ["M9", 265.610, 185.165],
  ["M9", 265.610, 187.165],
  ["M9", 275.060, 73.165],
  ["M9", 275.060, 75.165],
  ["M9", 275.060, 77.165],
  ["M9", 275.060, 79.165],
  ["M9", 275.060, 81.165],
  ["M9", 275.060, 83.165],
  ["M9", 275.060, 85.165],
  ["M9", 275.060, 87.165],
  ["M9", 275.060, 173.165],
  ["M9", 275.060, 175.165],
  ["M9", 275.060, 177.165],
  ["M9", 275.060, 179.165],
  ["M9", 275.060, 181.165],
  ["M9", 275.060, 183.165],
  ["M9", 275.060, 185.165],
  ["M9", 275.060, 187.165],
  ["M9", 315.610, 23.165],
  ["M9", 315.610, 25.165],
  ["M9", 315.610, 27.165],
  ["M9", 315.610, 29.165],
  ["M9", 315.610, 31.165],
  ["M9", 315.610, 33.165],
  ["M9", 315.610, 35.165],
  ["M9", 315.610, 37.165],
  ["M9", 315.610, 123.165],
  ["M9", 315.610, 125.165],
  ["M9", 315.610, 127.165],
  ["M9", 315.610, 129.165],
  ["M9", 315.610, 131.165],
  ["M9", 315.610, 133.165],
  ["M9", 315.610, 135.165],
  ["M9", 315.610, 137.165],
  ["M9", 325.060, 23.165],
  ["M9", 325.060, 25.165],
  ["M9", 325.060, 27.165],
  ["M9", 325.060, 29.165],
  ["M9", 325.060, 31.165],
  ["M9", 325.060, 33.165],
  ["M9", 325.060, 35.165],
  ["M9", 325.060, 37.165],
  ["M9", 325.060, 123.165],
  ["M9", 325.060, 125.165],
  ["M9", 325.060, 127.165],
  ["M9", 325.060, 129.165],
  ["M9", 325.060, 131.165],
  ["M9", 325.060, 133.165],
  ["M9", 325.060, 135.165],
  ["M9", 325.060, 137.165],
  ["M9", 365.610, 73.165],
  ["M9", 365.610, 75.165],
  ["M9", 365.610, 77.165],
  ["M9", 365.610, 79.165],
  ["M9", 365.610, 81.165],
  ["M9", 365.610, 83.165],
  ["M9", 365.610, 85.165],
  ["M9", 365.610, 87.165],
  ["M9", 365.610, 173.165],
  ["M9", 365.610, 175.165],
  ["M9", 365.610, 177.165],
  ["M9", 365.610, 179.165],
  ["M9", 365.610, 181.165],
  ["M9", 365.610, 183.165],
  ["M9", 365.610, 185.165],
  ["M9", 365.610, 187.165],
  ["M9", 375.060, 73.165],
  ["M9", 375.060, 75.165],
  ["M9", 375.060, 77.165],
  ["M9", 375.060, 79.165],
  ["M9", 375.060, 81.165],
  ["M9", 375.060, 83.165],
  ["M9", 375.060, 85.165],
  ["M9", 375.060, 87.165],
  ["M9", 375.060, 173.165],
  ["M9", 375.060, 175.165],
  ["M9", 375.060, 177.165],
  ["M9", 375.060, 179.165],
  ["M9", 375.060, 181.165],
  ["M9", 375.060, 183.165],
  ["M9", 375.060, 185.165],
  ["M9", 375.060, 187.165],
  ["M9", 415.610, 23.165],
  ["M9", 415.610, 25.165],
  ["M9", 415.610, 27.165],
  ["M9", 415.610, 29.165],
  ["M9", 415.610, 31.165],
  ["M9", 415.610, 33.165],
  ["M9", 415.610, 35.165],
  ["M9", 415.610, 37.165],
  ["M9", 415.610, 123.165],
  ["M9", 415.610, 125.165],
  ["M9", 415.610, 127.165],
  ["M9", 415.610, 129.165],
  ["M9", 415.610, 131.165],
  ["M9", 415.610, 133.165],
  ["M9", 415.610, 135.165],
  ["M9", 415.610, 137.165],
  ["M9", 425.060, 23.165],
  ["M9", 425.060, 25.165],
  ["M9", 425.060, 27.165],
  ["M9", 425.060, 29.165],
  ["M9", 425.060, 31.165],
  ["M9", 425.060, 33.165],
  ["M9", 425.060, 35.165],
  ["M9", 425.060, 37.165],
  ["M9", 425.060, 123.165],
  ["M9", 425.060, 125.165],
  ["M9", 425.060, 127.165],
  ["M9", 425.060, 129.165],
  ["M9", 425.060, 131.165],
  ["M9", 425.060, 133.165],
  ["M9", 425.060, 135.165],
  ["M9", 425.060, 137.165],
  ["M9", 465.610, 73.165],
  ["M9", 465.610, 75.165],
  ["M9", 465.610, 77.165],
  ["M9", 465.610, 79.165],
  ["M9", 465.610, 81.165],
  ["M9", 465.610, 83.165],
  ["M9", 465.610, 85.165],
  ["M9", 465.610, 87.165],
  ["M9", 465.610, 173.165],
  ["M9", 465.610, 175.165],
  ["M9", 465.610, 177.165],
  ["M9", 465.610, 179.165],
  ["M9", 465.610, 181.165],
  ["M9", 465.610, 183.165],
  ["M9", 465.610, 185.165],
  ["M9", 465.610, 187.165],
  ["M9", 475.060, 73.165],
  ["M9", 475.060, 75.165],
  ["M9", 475.060, 77.165],
  ["M9", 475.060, 79.165],
  ["M9", 475.060, 81.165],
  ["M9", 475.060, 83.165],
  ["M9", 475.060, 85.165],
  ["M9", 475.060, 87.165],
  ["M9", 475.060, 173.165],
  ["M9", 475.060, 175.165],
  ["M9", 475.060, 177.165],
  ["M9", 475.060, 179.165],
  ["M9", 475.060, 181.165],
  ["M9", 475.060, 183.165],
  ["M9", 475.060, 185.165],
  ["M9", 475.060, 187.165],
  ["M9", 515.610, 23.165],
  ["M9", 515.610, 25.165],
  ["M9", 515.610, 27.165],
  ["M9", 515.610, 29.165],
  ["M9", 515.610, 31.165],
  ["M9", 515.610, 33.165],
  ["M9", 515.610, 35.165],
  ["M9", 515.610, 37.165],
  ["M9", 515.610, 123.165],
  ["M9", 515.610, 125.165],
  ["M9", 515.610, 127.165],
  ["M9", 515.610, 129.165],
  ["M9", 515.610, 131.165],
  ["M9", 515.610, 133.165],
  ["M9", 515.610, 135.165],
  ["M9", 515.610, 137.165],
  ["M9", 525.060, 23.165],
  ["M9", 525.060, 25.165],
  ["M9", 525.060, 27.165],
  ["M9", 525.060, 29.165],
  ["M9", 525.060, 31.165],
  ["M9", 525.060, 33.165],
  ["M9", 525.060, 35.165],
  ["M9", 525.060, 37.165],
  ["M9", 525.060, 123.165],
  ["M9", 525.060, 125.165],
  ["M9", 525.060, 127.165],
  ["M9", 525.060, 129.165],
  ["M9", 525.060, 131.165],
  ["M9", 525.060, 133.165],
  ["M9", 525.060, 135.165],
  ["M9", 525.060, 137.165],
  ["M9", 565.610, 73.165],
  ["M9", 565.610, 75.165],
  ["M9", 565.610, 77.165],
  ["M9", 565.610, 79.165],
  ["M9", 565.610, 81.165],
  ["M9", 565.610, 83.165],
  ["M9", 565.610, 85.165],
  ["M9", 565.610, 87.165],
  ["M9", 565.610, 173.165],
  ["M9", 565.610, 175.165],
  ["M9", 565.610, 177.165],
  ["M9", 565.610, 179.165],
  ["M9", 565.610, 181.165],
  ["M9", 565.610, 183.165],
  ["M9", 565.610, 185.165],
  ["M9", 565.610, 187.165],
  ["M9", 575.060, 73.165],
  ["M9", 575.060, 75.165],
  ["M9", 575.060, 77.165],
  ["M9", 575.060, 79.165],
  ["M9", 575.060, 81.165],
  ["M9", 575.060, 83.165],
  ["M9", 575.060, 85.165],
  ["M9", 575.060, 87.165],
  ["M9", 575.060, 173.165],
  ["M9", 575.060, 175.165],
  ["M9", 575.060, 177.165],
  ["M9", 575.060, 179.165],
  ["M9", 575.060, 181.165],
  ["M9", 575.060, 183.165],
  ["M9", 575.060, 185.165],
  ["M9", 575.060, 187.165],
  ["M9", 615.610, 23.165],
  ["M9", 615.610, 25.165],
  ["M9", 615.610, 27.165],
  ["M9", 615.610, 29.165],
  ["M9", 615.610, 31.165],
  ["M9", 615.610, 33.165],
  ["M9", 615.610, 35.165],
  ["M9", 615.610, 37.165],
  ["M9", 615.610, 123.165],
  ["M9", 615.610, 125.165],
  ["M9", 615.610, 127.165],
  ["M9", 615.610, 129.165],
  ["M9", 615.610, 131.165],
  ["M9", 615.610, 133.165],
  ["M9", 615.610, 135.165],
  ["M9", 615.610, 137.165],
  ["M9", 625.060, 23.165],
  ["M9", 625.060, 25.165],
  ["M9", 625.060, 27.165],
  ["M9", 625.060, 29.165],
  ["M9", 625.060, 31.165],
  ["M9", 625.060, 33.165],
  ["M9", 625.060, 35.165],
  ["M9", 625.060, 37.165],
  ["M9", 625.060, 123.165],
  ["M9", 625.060, 125.165],
  ["M9", 625.060, 127.165],
  ["M9", 625.060, 129.165],
  ["M9", 625.060, 131.165],
  ["M9", 625.060, 133.165],
  ["M9", 625.060, 135.165],
  ["M9", 625.060, 137.165],
  ["M9", 665.610, 73.165],
  ["M9", 665.610, 75.165],
  ["M9", 665.610, 77.165],
  ["M9", 665.610, 79.165],
  ["M9", 665.610, 81.165],
  ["M9", 665.610, 83.165],
  ["M9", 665.610, 85.165],
  ["M9", 665.610, 87.165],
  ["M9", 665.610, 173.165],
  ["M9", 665.610, 175.165],
  ["M9", 665.610, 177.165],
  ["M9", 665.610, 179.165],
  ["M9", 665.610, 181.165],
  ["M9", 665.610, 183.165],
  ["M9", 665.610, 185.165],
  ["M9", 665.610, 187.165],
  ["M9", 675.060, 73.165],
  ["M9", 675.060, 75.165],
  ["M9", 675.060, 77.165],
  ["M9", 675.060, 79.165],
  ["M9", 675.060, 81.165],
  ["M9", 675.060, 83.165],
  ["M9", 675.060, 85.165],
  ["M9", 675.060, 87.165],
  ["M9", 675.060, 173.165],
  ["M9", 675.060, 175.165],
  ["M9", 675.060, 177.165],
  ["M9", 675.060, 179.165],
  ["M9", 675.060, 181.165],
  ["M9", 675.060, 183.165],
  ["M9", 675.060, 185.165],
  ["M9", 675.060, 187.165],
  ["M9", 715.610, 23.165],
  ["M9", 715.610, 25.165],
  ["M9", 715.610, 27.165],
  ["M9", 715.610, 29.165],
  ["M9", 715.610, 31.165],
  ["M9", 715.610, 33.165],
  ["M9", 715.610, 35.165],
  ["M9", 715.610, 37.165],
  ["M9", 715.610, 123.165],
  ["M9", 715.610, 125.165],
  ["M9", 715.610, 127.165],
  ["M9", 715.610, 129.165],
  ["M9", 715.610, 131.165],
  ["M9", 715.610, 133.165],
  ["M9", 715.610, 135.165],
  ["M9", 715.610, 137.165],
  ["M9", 725.060, 23.165],
  ["M9", 725.060, 25.165],
  ["M9", 725.060, 27.165],
  ["M9", 725.060, 29.165],
  ["M9", 725.060, 31.165],
  ["M9", 725.060, 33.165],
  ["M9", 725.060, 35.165],
  ["M9", 725.060, 37.165],
  ["M9", 725.060, 123.165],
  ["M9", 725.060, 125.165],
  ["M9", 725.060, 127.165],
  ["M9", 725.060, 129.165],
  ["M9", 725.060, 131.165],
  ["M9", 725.060, 133.165],
  ["M9", 725.060, 135.165],
  ["M9", 725.060, 137.165],
  ["M9", 765.610, 73.165],
  ["M9", 765.610, 75.165],
  ["M9", 765.610, 77.165],
  ["M9", 765.610, 79.165],
  ["M9", 765.610, 81.165],
  ["M9", 765.610, 83.165],
  ["M9", 765.610, 85.165],
  ["M9", 765.610, 87.165],
  ["M9", 765.610, 173.165],
  ["M9", 765.610, 175.165],
  ["M9", 765.610, 177.165],
  ["M9", 765.610, 179.165],
  ["M9", 765.610, 181.165],
  ["M9", 765.610, 183.165],
  ["M9", 765.610, 185.165],
  ["M9", 765.610, 187.165],
  ["M9", 775.060, 73.165],
  ["M9", 775.060, 75.165],
  ["M9", 775.060, 77.165],
  ["M9", 775.060, 79.165],
  ["M9", 775.060, 81.165],
  ["M9", 775.060, 83.165],
  ["M9", 775.060, 85.165],
  ["M9", 775.060, 87.165],
  ["M9", 775.060, 173.165],
  ["M9", 775.060, 175.165],
  ["M9", 775.060, 177.165],
  ["M9", 775.060, 179.165],
  ["M9", 775.060, 181.165],
  ["M9", 775.060, 183.165],
  ["M9", 775.060, 185.165],
  ["M9", 775.060, 187.165],
  ["M9", 815.610, 23.165],
  ["M9", 815.610, 25.165],
  ["M9", 815.610, 27.165],
  ["M9", 815.610, 29.165],
  ["M9", 815.610, 31.165],
  ["M9", 815.610, 33.165],
  ["M9", 815.610, 35.165],
  ["M9", 815.610, 37.165],
  ["M9", 815.610, 123.165],
  ["M9", 815.610, 125.165],
  ["M9", 815.610, 127.165],
  ["M9", 815.610, 129.165],
  ["M9", 815.610, 131.165],
  ["M9", 815.610, 133.165],
  ["M9", 815.610, 135.165],
  ["M9", 815.610, 137.165],
  ["M9", 825.060, 23.165],
  ["M9", 825.060, 25.165],
  ["M9", 825.060, 27.165],
  ["M9", 825.060, 29.165],
  ["M9", 825.060, 31.165],
  ["M9", 825.060, 33.165],
  ["M9", 825.060, 35.165],
  ["M9", 825.060, 37.165],
  ["M9", 825.060, 123.165],
  ["M9", 825.060, 125.165],
  ["M9", 825.060, 127.165],
  ["M9", 825.060, 129.165],
  ["M9", 825.060, 131.165],
  ["M9", 825.060, 133.165],
  ["M9", 825.060, 135.165],
  ["M9", 825.060, 137.165],
]
VSS = [
  ["M9", 20.060, 73.165],
  ["M9", 20.060, 75.165],
  ["M9", 20.060, 77.165],
  ["M9", 20.060, 79.165],
  ["M9", 20.060, 81.165],
  ["M9", 20.060, 83.165],
  ["M9", 20.060, 85.165],
  ["M9", 20.060, 87.165],
  ["M9", 20.060, 173.165],
  ["M9", 20.060, 175.165],
  ["M9", 20.060, 177.165],
  ["M9", 20.060, 179.165],
  ["M9", 20.060, 181.165],
  ["M9", 20.060, 183.165],
  ["M9", 20.060, 185.165],
  ["M9", 20.060, 187.165],
  ["M9", 30.060, 73.165],
  ["M9", 30.060, 75.165],
  ["M9", 30.060, 77.165],
  ["M9", 30.060, 79.165],
  ["M9", 30.060, 81.165],
  ["M9", 30.060, 83.165],
  ["M9", 30.060, 85.165],
  ["M9", 30.060, 87.165],
  ["M9", 30.060, 173.165],
  ["M9", 30.060, 175.165],
  ["M9", 30.060, 177.165],
  ["M9", 30.060, 179.165],
  ["M9", 30.060, 181.165],
  ["M9", 30.060, 183.165],
  ["M9", 30.060, 185.165],
  ["M9", 30.060, 187.165],
  ["M9", 70.060, 23.165],
  ["M9", 70.060, 25.165],
  ["M9", 70.060, 27.165],
  ["M9", 70.060, 29.165],
  ["M9", 70.060, 31.165],
  ["M9", 70.060, 33.165],
  ["M9", 70.060, 35.165],
  ["M9", 70.060, 37.165],
  ["M9", 70.060, 123.165],
  ["M9", 70.060, 125.165],
  ["M9", 70.060, 127.165],
  ["M9", 70.060, 129.165],
  ["M9", 70.060, 131.165],
  ["M9", 70.060, 133.165],
  ["M9", 70.060, 135.165],
  ["M9", 70.060, 137.165],
  ["M9", 80.060, 23.165],
  ["M9", 80.060, 25.165],
  ["M9", 80.060, 27.165],
  ["M9", 80.060, 29.165],
  ["M9", 80.060, 31.165],
  ["M9", 80.060, 33.165],
  ["M9", 80.060, 35.165],
  ["M9", 80.060, 37.165],
  ["M9", 80.060, 123.165],
  ["M9", 80.060, 125.165],
  ["M9", 80.060, 127.165],
  ["M9", 80.060, 129.165],
  ["M9", 80.060, 131.165],
  ["M9", 80.060, 133.165],
  ["M9", 80.060, 135.165],
  ["M9", 80.060, 137.165],
  ["M9", 120.060, 73.165],
  ["M9", 120.060, 75.165],
  ["M9", 120.060, 77.165],
  ["M9", 120.060, 79.165],
  ["M9", 120.060, 81.165],
  ["M9", 120.060, 83.165],
  ["M9", 120.060, 85.165],
  ["M9", 120.060, 87.165],
  ["M9", 120.060, 173.165],
  ["M9", 120.060, 175.165],
  ["M9", 120.060, 177.165],
  ["M9", 120.060, 179.165],
  ["M9", 120.060, 181.165],
  ["M9", 120.060, 183.165],
  ["M9", 120.060, 185.165],
  ["M9", 120.060, 187.165],
  ["M9", 130.060, 73.165],
  ["M9", 130.060, 75.165],
  ["M9", 130.060, 77.165],
  ["M9", 130.060, 79.165],
  ["M9", 130.060, 81.165],
  ["M9", 130.060, 83.165],
  ["M9", 130.060, 85.165],
  ["M9", 130.060, 87.165],
  ["M9", 130.060, 173.165],
  ["M9", 130.060, 175.165],
  ["M9", 130.060, 177.165],
  ["M9", 130.060, 179.165],
  ["M9", 130.060, 181.165],
  ["M9", 130.060, 183.165],
  ["M9", 130.060, 185.165],
  ["M9", 130.060, 187.165],
  ["M9", 170.060, 23.165],
  ["M9", 170.060, 25.165],
  ["M9", 170.060, 27.165],
  ["M9", 170.060, 29.165],
  ["M9", 170.060, 31.165],
  ["M9", 170.060, 33.165],
  ["M9", 170.060, 35.165],
  ["M9", 170.060, 37.165],
  ["M9", 170.060, 123.165],
  ["M9", 170.060, 125.165],
  ["M9", 170.060, 127.165],
  ["M9", 170.060, 129.165],
  ["M9", 170.060, 131.165],
  ["M9", 170.060, 133.165],
  ["M9", 170.060, 135.165],
  ["M9", 170.060, 137.165],
  ["M9", 180.060, 23.165],
  ["M9", 180.060, 25.165],
  ["M9", 180.060, 27.165],
  ["M9", 180.060, 29.165],
  ["M9", 180.060, 31.165],
  ["M9", 180.060, 33.165],
  ["M9", 180.060, 35.165],
  ["M9", 180.060, 37.165],
  ["M9", 180.060, 123.165],
  ["M9", 180.060, 125.165],
  ["M9", 180.060, 127.165],
  ["M9", 180.060, 129.165],
  ["M9", 180.060, 131.165],
  ["M9", 180.060, 133.165],
  ["M9", 180.060, 135.165],
  ["M9", 180.060, 137.165],
  ["M9", 220.060, 73.165],
  ["M9", 220.060, 75.165],
  ["M9", 220.060, 77.165],
  ["M9", 220.060, 79.165],
  ["M9", 220.060, 81.165],
  ["M9", 220.060, 83.165],
  ["M9", 220.060, 85.165],
  ["M9", 220.060, 87.165],
  ["M9", 220.060, 173.165],
  ["M9", 220.060, 175.165],
  ["M9", 220.060, 177.165],
  ["M9", 220.060, 179.165],
  ["M9", 220.060, 181.165],
  ["M9", 220.060, 183.165],
  ["M9", 220.060, 185.165],
  ["M9", 220.060, 187.165],
  ["M9", 230.060, 73.165],
  ["M9", 230.060, 75.165],
  ["M9", 230.060, 77.165],
  ["M9", 230.060, 79.165],
  ["M9", 230.060, 81.165],
  ["M9", 230.060, 83.165],
  ["M9", 230.060, 85.165],
  ["M9", 230.060, 87.165],
  ["M9", 230.060, 173.165],
  ["M9", 230.060, 175.165],
  ["M9", 230.060, 177.165],
  ["M9", 230.060, 179.165],
  ["M9", 230.060, 181.165],
  ["M9", 230.060, 183.165],
  ["M9", 230.060, 185.165],
  ["M9", 230.060, 187.165],
  ["M9", 270.060, 23.165],
  ["M9", 270.060, 25.165],
  ["M9", 270.060, 27.165],
  ["M9", 270.060, 29.165],
  ["M9", 270.060, 31.165],
  ["M9", 270.060, 33.165],
  ["M9", 270.060, 35.165],
  ["M9", 270.060, 37.165],
  ["M9", 270.060, 123.165],
  ["M9", 270.060, 125.165],
  ["M9", 270.060, 127.165],
  ["M9", 270.060, 129.165],
  ["M9", 270.060, 131.165],
  ["M9", 270.060, 133.165],
  ["M9", 270.060, 135.165],
  ["M9", 270.060, 137.165],
  ["M9", 280.060, 23.165],
  ["M9", 280.060, 25.165],
  ["M9", 280.060, 27.165],
  ["M9", 280.060, 29.165],
  ["M9", 280.060, 31.165],
  ["M9", 280.060, 33.165],
  ["M9", 280.060, 35.165],
  ["M9", 280.060, 37.165],
  ["M9", 280.060, 123.165],
  ["M9", 280.060, 125.165],
  ["M9", 280.060, 127.165],
  ["M9", 280.060, 129.165],
  ["M9", 280.060, 131.165],
  ["M9", 280.060, 133.165],
  ["M9", 280.060, 135.165],
  ["M9", 280.060, 137.165],
  ["M9", 320.060, 73.165],
  ["M9", 320.060, 75.165],
  ["M9", 320.060, 77.165],
  ["M9", 320.060, 79.165],
  ["M9", 320.060, 81.165],
  ["M9", 320.060, 83.165],
  ["M9", 320.060, 85.165],
  ["M9", 320.060, 87.165],
  ["M9", 320.060, 173.165],
  ["M9", 320.060, 175.165],
  ["M9", 320.060, 177.165],
  ["M9", 320.060, 179.165],
  ["M9", 320.060, 181.165],
  ["M9", 320.060, 183.165],
  ["M9", 320.060, 185.165],
  ["M9", 320.060, 187.165],
  ["M9", 330.060, 73.165],
  ["M9", 330.060, 75.165],
  ["M9", 330.060, 77.165],
  ["M9", 330.060, 79.165],
  ["M9", 330.060, 81.165],
  ["M9", 330.060, 83.165],
  ["M9", 330.060, 85.165],
  ["M9", 330.060, 87.165],
  ["M9", 330.060, 173.165],
  ["M9", 330.060, 175.165],
  ["M9", 330.060, 177.165],
  ["M9", 330.060, 179.165],
  ["M9", 330.060, 181.165],
  ["M9", 330.060, 183.165],
  ["M9", 330.060, 185.165],
  ["M9", 330.060, 187.165],
  ["M9", 370.060, 23.165],
  ["M9", 370.060, 25.165],
  ["M9", 370.060, 27.165],
  ["M9", 370.060, 29.165],
  ["M9", 370.060, 31.165],
  ["M9", 370.060, 33.165],
  ["M9", 370.060, 35.165],
  ["M9", 370.060, 37.165],
  ["M9", 370.060, 123.165],
  ["M9", 370.060, 125.165],
  ["M9", 370.060, 127.165],
  ["M9", 370.060, 129.165],
  ["M9", 370.060, 131.165],
  ["M9", 370.060, 133.165],
  ["M9", 370.060, 135.165],
  ["M9", 370.060, 137.165],
  ["M9", 380.060, 23.165],
  ["M9", 380.060, 25.165],
  ["M9", 380.060, 27.165],
  ["M9", 380.060, 29.165],
  ["M9", 380.060, 31.165],
  ["M9", 380.060, 33.165],
  ["M9", 380.060, 35.165],
  ["M9", 380.060, 37.165],
  ["M9", 380.060, 123.165],
  ["M9", 380.060, 125.165],
  ["M9", 380.060, 127.165],
  ["M9", 380.060, 129.165],
  ["M9", 380.060, 131.165],
  ["M9", 380.060, 133.165],
  ["M9", 380.060, 135.165],
  ["M9", 380.060, 137.165],
  ["M9", 420.060, 73.165],
  ["M9", 420.060, 75.165],
  ["M9", 420.060, 77.165],
  ["M9", 420.060, 79.165],
  ["M9", 420.060, 81.165],
  ["M9", 420.060, 83.165],
  ["M9", 420.060, 85.165],
  ["M9", 420.060, 87.165],
  ["M9", 420.060, 173.165],
  ["M9", 420.060, 175.165],
  ["M9", 420.060, 177.165],
  ["M9", 420.060, 179.165],
  ["M9", 420.060, 181.165],
  ["M9", 420.060, 183.165],
  ["M9", 420.060, 185.165],
  ["M9", 420.060, 187.165],
  ["M9", 430.060, 73.165],
  ["M9", 430.060, 75.165],
  ["M9", 430.060, 77.165],
  ["M9", 430.060, 79.165],
  ["M9", 430.060, 81.165],
  ["M9", 430.060, 83.165],
  ["M9", 430.060, 85.165],
  ["M9", 430.060, 87.165],
  ["M9", 430.060, 173.165],
  ["M9", 430.060, 175.165],
  ["M9", 430.060, 177.165],
  ["M9", 430.060, 179.165],
  ["M9", 430.060, 181.165],
  ["M9", 430.060, 183.165],
  ["M9", 430.060, 185.165],
  ["M9", 430.060, 187.165],
  ["M9", 470.060, 23.165],
  ["M9", 470.060, 25.165],
  ["M9", 470.060, 27.165],
  ["M9", 470.060, 29.165],
  ["M9", 470.060, 31.165],
  ["M9", 470.060, 33.165],
  ["M9", 470.060, 35.165],
  ["M9", 470.060, 37.165],
  ["M9", 470.060, 123.165],
  ["M9", 470.060, 125.165],
  ["M9", 470.060, 127.165],
  ["M9", 470.060, 129.165],
  ["M9", 470.060, 131.165],
  ["M9", 470.060, 133.165],
  ["M9", 470.060, 135.165],
  ["M9", 470.060, 137.165],
  ["M9", 480.060, 23.165],
  ["M9", 480.060, 25.165],
  ["M9", 480.060, 27.165],
  ["M9", 480.060, 29.165],
  ["M9", 480.060, 31.165],
  ["M9", 480.060, 33.165],
  ["M9", 480.060, 35.165],
  ["M9", 480.060, 37.165],
  ["M9", 480.060, 123.165],
  ["M9", 480.060, 125.165],
  ["M9", 480.060, 127.165],
  ["M9", 480.060, 129.165],
  ["M9", 480.060, 131.165],
  ["M9", 480.060, 133.165],
  ["M9", 480.060, 135.165],
  ["M9", 480.060, 137.165],
  ["M9", 520.060, 73.165],
  ["M9", 520.060, 75.165],
  ["M9", 520.060, 77.165],
  ["M9", 520.060, 79.165],
  ["M9", 520.060, 81.165],
  ["M9", 520.060, 83.165],
  ["M9", 520.060, 85.165],
  ["M9", 520.060, 87.165],
  ["M9", 520.060, 173.165],
  ["M9", 520.060, 175.165],
  ["M9", 520.060, 177.165],
  ["M9", 520.060, 179.165],
  ["M9", 520.060, 181.165],
  ["M9", 520.060, 183.165],
  ["M9", 520.060, 185.165],
  ["M9", 520.060, 187.165],
  ["M9", 530.060, 73.165],
  ["M9", 530.060, 75.165],
  ["M9", 530.060, 77.165],
  ["M9", 530.060, 79.165],
  ["M9", 530.060, 81.165],
  ["M9", 530.060, 83.165],
  ["M9", 530.060, 85.165],
  ["M9", 530.060, 87.165],
  ["M9", 530.060, 173.165],
  ["M9", 530.060, 175.165],
  ["M9", 530.060, 177.165],
  ["M9", 530.060, 179.165],
  ["M9", 530.060, 181.165],
  ["M9", 530.060, 183.165],
  ["M9", 530.060, 185.165],
  ["M9", 530.060, 187.165],
  ["M9", 570.060, 23.165],
  ["M9", 570.060, 25.165],
  ["M9", 570.060, 27.165],
  ["M9", 570.060, 29.165],
  ["M9", 570.060, 31.165],
  ["M9", 570.060, 33.165],
  ["M9", 570.060, 35.165],
  ["M9", 570.060, 37.165],
  ["M9", 570.060, 123.165],
  ["M9", 570.060, 125.165],
  ["M9", 570.060, 127.165],
  ["M9", 570.060, 129.165],
  ["M9", 570.060, 131.165],
  ["M9", 570.060, 133.165],
  ["M9", 570.060, 135.165],
  ["M9", 570.060, 137.165],
  ["M9", 580.060, 23.165],
  ["M9", 580.060, 25.165],
  ["M9", 580.060, 27.165],
  ["M9", 580.060, 29.165],
  ["M9", 580.060, 31.165],
  ["M9", 580.060, 33.165],
  ["M9", 580.060, 35.165],
  ["M9", 580.060, 37.165],
  ["M9", 580.060, 123.165],
  ["M9", 580.060, 125.165],
  ["M9", 580.060, 127.165],
  ["M9", 580.060, 129.165],
  ["M9", 580.060, 131.165],
  ["M9", 580.060, 133.165],
  ["M9", 580.060, 135.165],
  ["M9", 580.060, 137.165],
  ["M9", 620.060, 73.165],
  ["M9", 620.060, 75.165],
  ["M9", 620.060, 77.165],
  ["M9", 620.060, 79.165],
  ["M9", 620.060, 81.165],
  ["M9", 620.060, 83.165],
  ["M9", 620.060, 85.165],
  ["M9", 620.060, 87.165],
  ["M9", 620.060, 173.165],
  ["M9", 620.060, 175.165],
  ["M9", 620.060, 177.165],
  ["M9", 620.060, 179.165],
  ["M9", 620.060, 181.165],
  ["M9", 620.060, 183.165],
  ["M9", 620.060, 185.165],
  ["M9", 620.060, 187.165],
  ["M9", 630.060, 73.165],
  ["M9", 630.060, 75.165],
  ["M9", 630.060, 77.165],
  ["M9", 630.060, 79.165],
  ["M9", 630.060, 81.165],
  ["M9", 630.060, 83.165],
  ["M9", 630.060, 85.165],
  ["M9", 630.060, 87.165],
  ["M9", 630.060, 173.165],
  ["M9", 630.060, 175.165],
  ["M9", 630.060, 177.165],
  ["M9", 630.060, 179.165],
  ["M9", 630.060, 181.165],
  ["M9", 630.060, 183.165],
  ["M9", 630.060, 185.165],
  ["M9", 630.060, 187.165],
  ["M9", 670.060, 23.165],
  ["M9", 670.060, 25.165],
  ["M9", 670.060, 27.165],
  ["M9", 670.060, 29.165],
  ["M9", 670.060, 31.165],
  ["M9", 670.060, 33.165],
  ["M9", 670.060, 35.165],
  ["M9", 670.060, 37.165],
  ["M9", 670.060, 123.165],
  ["M9", 670.060, 125.165],
  ["M9", 670.060, 127.165],
  ["M9", 670.060, 129.165],
  ["M9", 670.060, 131.165],
  ["M9", 670.060, 133.165],
  ["M9", 670.060, 135.165],
  ["M9", 670.060, 137.165],
  ["M9", 680.060, 23.165],
  ["M9", 680.060, 25.165],
  ["M9", 680.060, 27.165],
  ["M9", 680.060, 29.165],
  ["M9", 680.060, 31.165],
  ["M9", 680.060, 33.165],
  ["M9", 680.060, 35.165],
  ["M9", 680.060, 37.165],
  ["M9", 680.060, 123.165],
  ["M9", 680.060, 125.165],
  ["M9", 680.060, 127.165],
  ["M9", 680.060, 129.165],
  ["M9", 680.060, 131.165],
  ["M9", 680.060, 133.165],
  ["M9", 680.060, 135.165],
  ["M9", 680.060, 137.165],
  ["M9", 720.060, 73.165],
  ["M9", 720.060, 75.165],
  ["M9", 720.060, 77.165],
  ["M9", 720.060, 79.165],
  ["M9", 720.060, 81.165],
  ["M9", 720.060, 83.165],
  ["M9", 720.060, 85.165],
  ["M9", 720.060, 87.165],
  ["M9", 720.060, 173.165],
  ["M9", 720.060, 175.165],
  ["M9", 720.060, 177.165],
  ["M9", 720.060, 179.165],
  ["M9", 720.060, 181.165],
  ["M9", 720.060, 183.165],
  ["M9", 720.060, 185.165],
  ["M9", 720.060, 187.165],
  ["M9", 730.060, 73.165],
  ["M9", 730.060, 75.165],
  ["M9", 730.060, 77.165],
  ["M9", 730.060, 79.165],
  ["M9", 730.060, 81.165],
  ["M9", 730.060, 83.165],
  ["M9", 730.060, 85.165],
  ["M9", 730.060, 87.165],
  ["M9", 730.060, 173.165],
  ["M9", 730.060, 175.165],
  ["M9", 730.060, 177.165],
  ["M9", 730.060, 179.165],
  ["M9", 730.060, 181.165],
  ["M9", 730.060, 183.165],
  ["M9", 730.060, 185.165],
  ["M9", 730.060, 187.165],
  ["M9", 770.060, 23.165],
  ["M9", 770.060, 25.165],
  ["M9", 770.060, 27.165],
  ["M9", 770.060, 29.165],
  ["M9", 770.060, 31.165],
  ["M9", 770.060, 33.165],
  ["M9", 770.060, 35.165],
  ["M9", 770.060, 37.165],
  ["M9", 770.060, 123.165],
  ["M9", 770.060, 125.165],
  ["M9", 770.060, 127.165],
  ["M9", 770.060, 129.165],
  ["M9", 770.060, 131.165],
  ["M9", 770.060, 133.165],
  ["M9", 770.060, 135.165],
  ["M9", 770.060, 137.165],
  ["M9", 780.060, 23.165],
  ["M9", 780.060, 25.165],
  ["M9", 780.060, 27.165],
  ["M9", 780.060, 29.165],
  ["M9", 780.060, 31.165],
  ["M9", 780.060, 33.165],
  ["M9", 780.060, 35.165],
  ["M9", 780.060, 37.165],
  ["M9", 780.060, 123.165],
  ["M9", 780.060, 125.165],
  ["M9", 780.060, 127.165],
  ["M9", 780.060, 129.165],
  ["M9", 780.060, 131.165],
  ["M9", 780.060, 133.165],
  ["M9", 780.060, 135.165],
  ["M9", 780.060, 137.165],
  ["M9", 820.060, 73.165],
  ["M9", 820.060, 75.165],
  ["M9", 820.060, 77.165],
  ["M9", 820.060, 79.165],
  ["M9", 820.060, 81.165],
  ["M9", 820.060, 83.165],
  ["M9", 820.060, 85.165],
  ["M9", 820.060, 87.165],
  ["M9", 820.060, 173.165],
  ["M9", 820.060, 175.165],
  ["M9", 820.060, 177.165],
  ["M9", 820.060, 179.165],
  ["M9", 820.060, 181.165],
  ["M9", 820.060, 183.165],
  ["M9", 820.060, 185.165],
  ["M9", 820.060, 187.165],
  ["M9", 830.060, 73.165],
  ["M9", 830.060, 75.165],
  ["M9", 830.060, 77.165],
  ["M9", 830.060, 79.165],
  ["M9", 830.060, 81.165],
  ["M9", 830.060, 83.165],
  ["M9", 830.060, 85.165],
  ["M9", 830.060, 87.165],
  ["M9", 830.060, 173.165],
  ["M9", 830.060, 175.165],
  ["M9", 830.060, 177.165],
  ["M9", 830.060, 179.165],
  ["M9", 830.060, 181.165],
  ["M9", 830.060, 183.165],
  ["M9", 830.060, 185.165],
  ["M9", 830.060, 187.165],
]

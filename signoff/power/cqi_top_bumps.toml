# Top bump feed points
# Written by make bump-sources from the M9 bump pins of the top's power grid
# Die 846.720 x 226.530 um

[power.sources]
VDD = [
  ["M9", 20.860, 6.265],
  ["M9", 20.860, 8.265],
  ["M9", 20.860, 10.265],
  ["M9", 20.860, 12.265],
  ["M9", 20.860, 14.265],
  ["M9", 20.860, 16.265],
  ["M9", 20.860, 18.265],
  ["M9", 20.860, 20.265],
  ["M9", 20.860, 106.265],
  ["M9", 20.860, 108.265],
  ["M9", 20.860, 110.265],
  ["M9", 20.860, 112.265],
  ["M9", 20.860, 114.265],
  ["M9", 20.860, 116.265],
  ["M9", 20.860, 118.265],
  ["M9", 20.860, 120.265],
  ["M9", 20.860, 206.265],
  ["M9", 20.860, 208.265],
  ["M9", 20.860, 210.265],
  ["M9", 20.860, 212.265],
  ["M9", 20.860, 214.265],
  ["M9", 20.860, 216.265],
  ["M9", 20.860, 218.265],
  ["M9", 20.860, 220.265],
  ["M9", 30.710, 6.265],
  ["M9", 30.710, 8.265],
  ["M9", 30.710, 10.265],
  ["M9", 30.710, 12.265],
  ["M9", 30.710, 14.265],
  ["M9", 30.710, 16.265],
  ["M9", 30.710, 18.265],
  ["M9", 30.710, 20.265],
  ["M9", 30.710, 106.265],
  ["M9", 30.710, 108.265],
  ["M9", 30.710, 110.265],
  ["M9", 30.710, 112.265],
  ["M9", 30.710, 114.265],
  ["M9", 30.710, 116.265],
  ["M9", 30.710, 118.265],
  ["M9", 30.710, 120.265],
  ["M9", 30.710, 206.265],
  ["M9", 30.710, 208.265],
  ["M9", 30.710, 210.265],
  ["M9", 30.710, 212.265],
  ["M9", 30.710, 214.265],
  ["M9", 30.710, 216.265],
  ["M9", 30.710, 218.265],
  ["M9", 30.710, 220.265],
  ["M9", 70.860, 56.265],
  ["M9", 70.860, 58.265],
  ["M9", 70.860, 60.265],
  ["M9", 70.860, 62.265],
  ["M9", 70.860, 64.265],
  ["M9", 70.860, 66.265],
  ["M9", 70.860, 68.265],
  ["M9", 70.860, 70.265],
  ["M9", 70.860, 156.265],
  ["M9", 70.860, 158.265],
  ["M9", 70.860, 160.265],
  ["M9", 70.860, 162.265],
  ["M9", 70.860, 164.265],
  ["M9", 70.860, 166.265],
  ["M9", 70.860, 168.265],
  ["M9", 70.860, 170.265],
  ["M9", 80.710, 56.265],
  ["M9", 80.710, 58.265],
  ["M9", 80.710, 60.265],
  ["M9", 80.710, 62.265],
  ["M9", 80.710, 64.265],
  ["M9", 80.710, 66.265],
  ["M9", 80.710, 68.265],
  ["M9", 80.710, 70.265],
  ["M9", 80.710, 156.265],
  ["M9", 80.710, 158.265],
  ["M9", 80.710, 160.265],
  ["M9", 80.710, 162.265],
  ["M9", 80.710, 164.265],
  ["M9", 80.710, 166.265],
  ["M9", 80.710, 168.265],
  ["M9", 80.710, 170.265],
  ["M9", 120.860, 6.265],
  ["M9", 120.860, 8.265],
  ["M9", 120.860, 10.265],
  ["M9", 120.860, 12.265],
  ["M9", 120.860, 14.265],
  ["M9", 120.860, 16.265],
  ["M9", 120.860, 18.265],
  ["M9", 120.860, 20.265],
  ["M9", 120.860, 106.265],
  ["M9", 120.860, 108.265],
  ["M9", 120.860, 110.265],
  ["M9", 120.860, 112.265],
  ["M9", 120.860, 114.265],
  ["M9", 120.860, 116.265],
  ["M9", 120.860, 118.265],
  ["M9", 120.860, 120.265],
  ["M9", 120.860, 206.265],
  ["M9", 120.860, 208.265],
  ["M9", 120.860, 210.265],
  ["M9", 120.860, 212.265],
  ["M9", 120.860, 214.265],
  ["M9", 120.860, 216.265],
  ["M9", 120.860, 218.265],
  ["M9", 120.860, 220.265],
  ["M9", 130.710, 6.265],
  ["M9", 130.710, 8.265],
  ["M9", 130.710, 10.265],
  ["M9", 130.710, 12.265],
  ["M9", 130.710, 14.265],
  ["M9", 130.710, 16.265],
  ["M9", 130.710, 18.265],
  ["M9", 130.710, 20.265],
  ["M9", 130.710, 106.265],
  ["M9", 130.710, 108.265],
  ["M9", 130.710, 110.265],
  ["M9", 130.710, 112.265],
  ["M9", 130.710, 114.265],
  ["M9", 130.710, 116.265],
  ["M9", 130.710, 118.265],
  ["M9", 130.710, 120.265],
  ["M9", 130.710, 206.265],
  ["M9", 130.710, 208.265],
  ["M9", 130.710, 210.265],
  ["M9", 130.710, 212.265],
  ["M9", 130.710, 214.265],
  ["M9", 130.710, 216.265],
  ["M9", 130.710, 218.265],
  ["M9", 130.710, 220.265],
  ["M9", 170.860, 56.265],
  ["M9", 170.860, 58.265],
  ["M9", 170.860, 60.265],
  ["M9", 170.860, 62.265],
  ["M9", 170.860, 64.265],
  ["M9", 170.860, 66.265],
  ["M9", 170.860, 68.265],
  ["M9", 170.860, 70.265],
  ["M9", 170.860, 156.265],
  ["M9", 170.860, 158.265],
  ["M9", 170.860, 160.265],
  ["M9", 170.860, 162.265],
  ["M9", 170.860, 164.265],
  ["M9", 170.860, 166.265],
  ["M9", 170.860, 168.265],
  ["M9", 170.860, 170.265],
  ["M9", 180.710, 56.265],
  ["M9", 180.710, 58.265],
  ["M9", 180.710, 60.265],
  ["M9", 180.710, 62.265],
  ["M9", 180.710, 64.265],
  ["M9", 180.710, 66.265],
  ["M9", 180.710, 68.265],
  ["M9", 180.710, 70.265],
  ["M9", 180.710, 156.265],
  ["M9", 180.710, 158.265],
  ["M9", 180.710, 160.265],
  ["M9", 180.710, 162.265],
  ["M9", 180.710, 164.265],
  ["M9", 180.710, 166.265],
  ["M9", 180.710, 168.265],
  ["M9", 180.710, 170.265],
  ["M9", 220.860, 6.265],
  ["M9", 220.860, 8.265],
  ["M9", 220.860, 10.265],
  ["M9", 220.860, 12.265],
  ["M9", 220.860, 14.265],
  ["M9", 220.860, 16.265],
  ["M9", 220.860, 18.265],
  ["M9", 220.860, 20.265],
  ["M9", 220.860, 106.265],
  ["M9", 220.860, 108.265],
  ["M9", 220.860, 110.265],
  ["M9", 220.860, 112.265],
  ["M9", 220.860, 114.265],
  ["M9", 220.860, 116.265],
  ["M9", 220.860, 118.265],
  ["M9", 220.860, 120.265],
  ["M9", 220.860, 206.265],
  ["M9", 220.860, 208.265],
  ["M9", 220.860, 210.265],
  ["M9", 220.860, 212.265],
  ["M9", 220.860, 214.265],
  ["M9", 220.860, 216.265],
  ["M9", 220.860, 218.265],
  ["M9", 220.860, 220.265],
  ["M9", 230.710, 6.265],
  ["M9", 230.710, 8.265],
  ["M9", 230.710, 10.265],
  ["M9", 230.710, 12.265],
  ["M9", 230.710, 14.265],
  ["M9", 230.710, 16.265],
  ["M9", 230.710, 18.265],
  ["M9", 230.710, 20.265],
  ["M9", 230.710, 106.265],
  ["M9", 230.710, 108.265],
  ["M9", 230.710, 110.265],
  ["M9", 230.710, 112.265],
  ["M9", 230.710, 114.265],
  ["M9", 230.710, 116.265],
  ["M9", 230.710, 118.265],
  ["M9", 230.710, 120.265],
  ["M9", 230.710, 206.265],
  ["M9", 230.710, 208.265],
  ["M9", 230.710, 210.265],
  ["M9", 230.710, 212.265],
  ["M9", 230.710, 214.265],
  ["M9", 230.710, 216.265],
  ["M9", 230.710, 218.265],
  ["M9", 230.710, 220.265],
  ["M9", 270.860, 56.265],
  ["M9", 270.860, 58.265],
  ["M9", 270.860, 60.265],
  ["M9", 270.860, 62.265],
  ["M9", 270.860, 64.265],
  ["M9", 270.860, 66.265],
  ["M9", 270.860, 68.265],
  ["M9", 270.860, 70.265],
  ["M9", 270.860, 156.265],
  ["M9", 270.860, 158.265],
  ["M9", 270.860, 160.265],
  ["M9", 270.860, 162.265],
  ["M9", 270.860, 164.265],
  ["M9", 270.860, 166.265],
  ["M9", 270.860, 168.265],
  ["M9", 270.860, 170.265],
  ["M9", 280.710, 56.265],
  ["M9", 280.710, 58.265],
  ["M9", 280.710, 60.265],
  ["M9", 280.710, 62.265],
  ["M9", 280.710, 64.265],
  ["M9", 280.710, 66.265],
  ["M9", 280.710, 68.265],
  ["M9", 280.710, 70.265],
  ["M9", 280.710, 156.265],
  ["M9", 280.710, 158.265],
  ["M9", 280.710, 160.265],
  ["M9", 280.710, 162.265],
  ["M9", 280.710, 164.265],
  ["M9", 280.710, 166.265],
  ["M9", 280.710, 168.265],
  ["M9", 280.710, 170.265],
  ["M9", 320.860, 6.265],
  ["M9", 320.860, 8.265],
  ["M9", 320.860, 10.265],
  ["M9", 320.860, 12.265],
  ["M9", 320.860, 14.265],
  ["M9", 320.860, 16.265],
  ["M9", 320.860, 18.265],
  ["M9", 320.860, 20.265],
  ["M9", 320.860, 106.265],
  ["M9", 320.860, 108.265],
  ["M9", 320.860, 110.265],
  ["M9", 320.860, 112.265],
  ["M9", 320.860, 114.265],
  ["M9", 320.860, 116.265],
  ["M9", 320.860, 118.265],
  ["M9", 320.860, 120.265],
  ["M9", 320.860, 206.265],
  ["M9", 320.860, 208.265],
  ["M9", 320.860, 210.265],
  ["M9", 320.860, 212.265],
  ["M9", 320.860, 214.265],
  ["M9", 320.860, 216.265],
  ["M9", 320.860, 218.265],
  ["M9", 320.860, 220.265],
  ["M9", 330.710, 6.265],
  ["M9", 330.710, 8.265],
  ["M9", 330.710, 10.265],
  ["M9", 330.710, 12.265],
  ["M9", 330.710, 14.265],
  ["M9", 330.710, 16.265],
  ["M9", 330.710, 18.265],
  ["M9", 330.710, 20.265],
  ["M9", 330.710, 106.265],
  ["M9", 330.710, 108.265],
  ["M9", 330.710, 110.265],
  ["M9", 330.710, 112.265],
  ["M9", 330.710, 114.265],
  ["M9", 330.710, 116.265],
  ["M9", 330.710, 118.265],
  ["M9", 330.710, 120.265],
  ["M9", 330.710, 206.265],
  ["M9", 330.710, 208.265],
  ["M9", 330.710, 210.265],
  ["M9", 330.710, 212.265],
  ["M9", 330.710, 214.265],
  ["M9", 330.710, 216.265],
  ["M9", 330.710, 218.265],
  ["M9", 330.710, 220.265],
  ["M9", 370.860, 56.265],
  ["M9", 370.860, 58.265],
  ["M9", 370.860, 60.265],
  ["M9", 370.860, 62.265],
  ["M9", 370.860, 64.265],
  ["M9", 370.860, 66.265],
  ["M9", 370.860, 68.265],
  ["M9", 370.860, 70.265],
  ["M9", 370.860, 156.265],
  ["M9", 370.860, 158.265],
  ["M9", 370.860, 160.265],
  ["M9", 370.860, 162.265],
  ["M9", 370.860, 164.265],
  ["M9", 370.860, 166.265],
  ["M9", 370.860, 168.265],
  ["M9", 370.860, 170.265],
  ["M9", 380.710, 56.265],
  ["M9", 380.710, 58.265],
  ["M9", 380.710, 60.265],
  ["M9", 380.710, 62.265],
  ["M9", 380.710, 64.265],
  ["M9", 380.710, 66.265],
  ["M9", 380.710, 68.265],
  ["M9", 380.710, 70.265],
  ["M9", 380.710, 156.265],
  ["M9", 380.710, 158.265],
  ["M9", 380.710, 160.265],
  ["M9", 380.710, 162.265],
  ["M9", 380.710, 164.265],
  ["M9", 380.710, 166.265],
  ["M9", 380.710, 168.265],
  ["M9", 380.710, 170.265],
  ["M9", 420.860, 6.265],
  ["M9", 420.860, 8.265],
  ["M9", 420.860, 10.265],
  ["M9", 420.860, 12.265],
  ["M9", 420.860, 14.265],
  ["M9", 420.860, 16.265],
  ["M9", 420.860, 18.265],
  ["M9", 420.860, 20.265],
  ["M9", 420.860, 106.265],
  ["M9", 420.860, 108.265],
  ["M9", 420.860, 110.265],
  ["M9", 420.860, 112.265],
  ["M9", 420.860, 114.265],
  ["M9", 420.860, 116.265],
  ["M9", 420.860, 118.265],
  ["M9", 420.860, 120.265],
  ["M9", 420.860, 206.265],
  ["M9", 420.860, 208.265],
  ["M9", 420.860, 210.265],
  ["M9", 420.860, 212.265],
  ["M9", 420.860, 214.265],
  ["M9", 420.860, 216.265],
  ["M9", 420.860, 218.265],
  ["M9", 420.860, 220.265],
  ["M9", 430.710, 6.265],
  ["M9", 430.710, 8.265],
  ["M9", 430.710, 10.265],
  ["M9", 430.710, 12.265],
  ["M9", 430.710, 14.265],
  ["M9", 430.710, 16.265],
  ["M9", 430.710, 18.265],
  ["M9", 430.710, 20.265],
  ["M9", 430.710, 106.265],
  ["M9", 430.710, 108.265],
  ["M9", 430.710, 110.265],
  ["M9", 430.710, 112.265],
  ["M9", 430.710, 114.265],
  ["M9", 430.710, 116.265],
  ["M9", 430.710, 118.265],
  ["M9", 430.710, 120.265],
  ["M9", 430.710, 206.265],
  ["M9", 430.710, 208.265],
  ["M9", 430.710, 210.265],
  ["M9", 430.710, 212.265],
  ["M9", 430.710, 214.265],
  ["M9", 430.710, 216.265],
  ["M9", 430.710, 218.265],
  ["M9", 430.710, 220.265],
  ["M9", 470.860, 56.265],
  ["M9", 470.860, 58.265],
  ["M9", 470.860, 60.265],
  ["M9", 470.860, 62.265],
  ["M9", 470.860, 64.265],
  ["M9", 470.860, 66.265],
  ["M9", 470.860, 68.265],
  ["M9", 470.860, 70.265],
  ["M9", 470.860, 156.265],
  ["M9", 470.860, 158.265],
  ["M9", 470.860, 160.265],
  ["M9", 470.860, 162.265],
  ["M9", 470.860, 164.265],
  ["M9", 470.860, 166.265],
  ["M9", 470.860, 168.265],
  ["M9", 470.860, 170.265],
  ["M9", 480.710, 56.265],
  ["M9", 480.710, 58.265],
  ["M9", 480.710, 60.265],
  ["M9", 480.710, 62.265],
  ["M9", 480.710, 64.265],
  ["M9", 480.710, 66.265],
  ["M9", 480.710, 68.265],
  ["M9", 480.710, 70.265],
  ["M9", 480.710, 156.265],
  ["M9", 480.710, 158.265],
  ["M9", 480.710, 160.265],
  ["M9", 480.710, 162.265],
  ["M9", 480.710, 164.265],
  ["M9", 480.710, 166.265],
  ["M9", 480.710, 168.265],
  ["M9", 480.710, 170.265],
  ["M9", 520.860, 6.265],
  ["M9", 520.860, 8.265],
  ["M9", 520.860, 10.265],
  ["M9", 520.860, 12.265],
  ["M9", 520.860, 14.265],
  ["M9", 520.860, 16.265],
  ["M9", 520.860, 18.265],
  ["M9", 520.860, 20.265],
  ["M9", 520.860, 106.265],
  ["M9", 520.860, 108.265],
  ["M9", 520.860, 110.265],
  ["M9", 520.860, 112.265],
  ["M9", 520.860, 114.265],
  ["M9", 520.860, 116.265],
  ["M9", 520.860, 118.265],
  ["M9", 520.860, 120.265],
  ["M9", 520.860, 206.265],
  ["M9", 520.860, 208.265],
  ["M9", 520.860, 210.265],
  ["M9", 520.860, 212.265],
  ["M9", 520.860, 214.265],
  ["M9", 520.860, 216.265],
  ["M9", 520.860, 218.265],
  ["M9", 520.860, 220.265],
  ["M9", 530.710, 6.265],
  ["M9", 530.710, 8.265],
  ["M9", 530.710, 10.265],
  ["M9", 530.710, 12.265],
  ["M9", 530.710, 14.265],
  ["M9", 530.710, 16.265],
  ["M9", 530.710, 18.265],
  ["M9", 530.710, 20.265],
  ["M9", 530.710, 106.265],
  ["M9", 530.710, 108.265],
  ["M9", 530.710, 110.265],
  ["M9", 530.710, 112.265],
  ["M9", 530.710, 114.265],
  ["M9", 530.710, 116.265],
  ["M9", 530.710, 118.265],
  ["M9", 530.710, 120.265],
  ["M9", 530.710, 206.265],
  ["M9", 530.710, 208.265],
  ["M9", 530.710, 210.265],
  ["M9", 530.710, 212.265],
  ["M9", 530.710, 214.265],
  ["M9", 530.710, 216.265],
  ["M9", 530.710, 218.265],
  ["M9", 530.710, 220.265],
  ["M9", 570.860, 56.265],
  ["M9", 570.860, 58.265],
  ["M9", 570.860, 60.265],
  ["M9", 570.860, 62.265],
  ["M9", 570.860, 64.265],
  ["M9", 570.860, 66.265],
  ["M9", 570.860, 68.265],
  ["M9", 570.860, 70.265],
  ["M9", 570.860, 156.265],
  ["M9", 570.860, 158.265],
  ["M9", 570.860, 160.265],
  ["M9", 570.860, 162.265],
  ["M9", 570.860, 164.265],
  ["M9", 570.860, 166.265],
  ["M9", 570.860, 168.265],
  ["M9", 570.860, 170.265],
  ["M9", 580.710, 56.265],
  ["M9", 580.710, 58.265],
  ["M9", 580.710, 60.265],
  ["M9", 580.710, 62.265],
  ["M9", 580.710, 64.265],
  ["M9", 580.710, 66.265],
  ["M9", 580.710, 68.265],
  ["M9", 580.710, 70.265],
  ["M9", 580.710, 156.265],
  ["M9", 580.710, 158.265],
  ["M9", 580.710, 160.265],
  ["M9", 580.710, 162.265],
  ["M9", 580.710, 164.265],
  ["M9", 580.710, 166.265],
  ["M9", 580.710, 168.265],
  ["M9", 580.710, 170.265],
  ["M9", 620.860, 6.265],
  ["M9", 620.860, 8.265],
  ["M9", 620.860, 10.265],
  ["M9", 620.860, 12.265],
  ["M9", 620.860, 14.265],
  ["M9", 620.860, 16.265],
  ["M9", 620.860, 18.265],
  ["M9", 620.860, 20.265],
  ["M9", 620.860, 106.265],
  ["M9", 620.860, 108.265],
  ["M9", 620.860, 110.265],
  ["M9", 620.860, 112.265],
  ["M9", 620.860, 114.265],
  ["M9", 620.860, 116.265],
  ["M9", 620.860, 118.265],
  ["M9", 620.860, 120.265],
  ["M9", 620.860, 206.265],
  ["M9", 620.860, 208.265],
  ["M9", 620.860, 210.265],
  ["M9", 620.860, 212.265],
  ["M9", 620.860, 214.265],
  ["M9", 620.860, 216.265],
  ["M9", 620.860, 218.265],
  ["M9", 620.860, 220.265],
  ["M9", 630.710, 6.265],
  ["M9", 630.710, 8.265],
  ["M9", 630.710, 10.265],
  ["M9", 630.710, 12.265],
  ["M9", 630.710, 14.265],
  ["M9", 630.710, 16.265],
  ["M9", 630.710, 18.265],
  ["M9", 630.710, 20.265],
  ["M9", 630.710, 106.265],
  ["M9", 630.710, 108.265],
  ["M9", 630.710, 110.265],
  ["M9", 630.710, 112.265],
  ["M9", 630.710, 114.265],
  ["M9", 630.710, 116.265],
  ["M9", 630.710, 118.265],
  ["M9", 630.710, 120.265],
  ["M9", 630.710, 206.265],
  ["M9", 630.710, 208.265],
  ["M9", 630.710, 210.265],
  ["M9", 630.710, 212.265],
  ["M9", 630.710, 214.265],
  ["M9", 630.710, 216.265],
  ["M9", 630.710, 218.265],
  ["M9", 630.710, 220.265],
  ["M9", 670.860, 56.265],
  ["M9", 670.860, 58.265],
  ["M9", 670.860, 60.265],
  ["M9", 670.860, 62.265],
  ["M9", 670.860, 64.265],
  ["M9", 670.860, 66.265],
  ["M9", 670.860, 68.265],
  ["M9", 670.860, 70.265],
  ["M9", 670.860, 156.265],
  ["M9", 670.860, 158.265],
  ["M9", 670.860, 160.265],
  ["M9", 670.860, 162.265],
  ["M9", 670.860, 164.265],
  ["M9", 670.860, 166.265],
  ["M9", 670.860, 168.265],
  ["M9", 670.860, 170.265],
  ["M9", 680.710, 56.265],
  ["M9", 680.710, 58.265],
  ["M9", 680.710, 60.265],
  ["M9", 680.710, 62.265],
  ["M9", 680.710, 64.265],
  ["M9", 680.710, 66.265],
  ["M9", 680.710, 68.265],
  ["M9", 680.710, 70.265],
  ["M9", 680.710, 156.265],
  ["M9", 680.710, 158.265],
  ["M9", 680.710, 160.265],
  ["M9", 680.710, 162.265],
  ["M9", 680.710, 164.265],
  ["M9", 680.710, 166.265],
  ["M9", 680.710, 168.265],
  ["M9", 680.710, 170.265],
  ["M9", 720.860, 6.265],
  ["M9", 720.860, 8.265],
  ["M9", 720.860, 10.265],
  ["M9", 720.860, 12.265],
  ["M9", 720.860, 14.265],
  ["M9", 720.860, 16.265],
  ["M9", 720.860, 18.265],
  ["M9", 720.860, 20.265],
  ["M9", 720.860, 106.265],
  ["M9", 720.860, 108.265],
  ["M9", 720.860, 110.265],
  ["M9", 720.860, 112.265],
  ["M9", 720.860, 114.265],
  ["M9", 720.860, 116.265],
  ["M9", 720.860, 118.265],
  ["M9", 720.860, 120.265],
  ["M9", 720.860, 206.265],
  ["M9", 720.860, 208.265],
  ["M9", 720.860, 210.265],
  ["M9", 720.860, 212.265],
  ["M9", 720.860, 214.265],
  ["M9", 720.860, 216.265],
  ["M9", 720.860, 218.265],
  ["M9", 720.860, 220.265],
  ["M9", 730.710, 6.265],
  ["M9", 730.710, 8.265],
  ["M9", 730.710, 10.265],
  ["M9", 730.710, 12.265],
  ["M9", 730.710, 14.265],
  ["M9", 730.710, 16.265],
  ["M9", 730.710, 18.265],
  ["M9", 730.710, 20.265],
  ["M9", 730.710, 106.265],
  ["M9", 730.710, 108.265],
  ["M9", 730.710, 110.265],
  ["M9", 730.710, 112.265],
  ["M9", 730.710, 114.265],
  ["M9", 730.710, 116.265],
  ["M9", 730.710, 118.265],
  ["M9", 730.710, 120.265],
  ["M9", 730.710, 206.265],
  ["M9", 730.710, 208.265],
  ["M9", 730.710, 210.265],
  ["M9", 730.710, 212.265],
  ["M9", 730.710, 214.265],
  ["M9", 730.710, 216.265],
  ["M9", 730.710, 218.265],
  ["M9", 730.710, 220.265],
  ["M9", 770.860, 56.265],
  ["M9", 770.860, 58.265],
  ["M9", 770.860, 60.265],
  ["M9", 770.860, 62.265],
  ["M9", 770.860, 64.265],
  ["M9", 770.860, 66.265],
  ["M9", 770.860, 68.265],
  ["M9", 770.860, 70.265],
  ["M9", 770.860, 156.265],
  ["M9", 770.860, 158.265],
  ["M9", 770.860, 160.265],
  ["M9", 770.860, 162.265],
  ["M9", 770.860, 164.265],
  ["M9", 770.860, 166.265],
  ["M9", 770.860, 168.265],
  ["M9", 770.860, 170.265],
  ["M9", 780.710, 56.265],
  ["M9", 780.710, 58.265],
  ["M9", 780.710, 60.265],
  ["M9", 780.710, 62.265],
  ["M9", 780.710, 64.265],
  ["M9", 780.710, 66.265],
  ["M9", 780.710, 68.265],
  ["M9", 780.710, 70.265],
  ["M9", 780.710, 156.265],
  ["M9", 780.710, 158.265],
  ["M9", 780.710, 160.265],
  ["M9", 780.710, 162.265],
  ["M9", 780.710, 164.265],
  ["M9", 780.710, 166.265],
  ["M9", 780.710, 168.265],
  ["M9", 780.710, 170.265],
  ["M9", 820.860, 6.265],
  ["M9", 820.860, 8.265],
  ["M9", 820.860, 10.265],
  ["M9", 820.860, 12.265],
  ["M9", 820.860, 14.265],
  ["M9", 820.860, 16.265],
  ["M9", 820.860, 18.265],
  ["M9", 820.860, 20.265],
  ["M9", 820.860, 106.265],
  ["M9", 820.860, 108.265],
  ["M9", 820.860, 110.265],
  ["M9", 820.860, 112.265],
  ["M9", 820.860, 114.265],
  ["M9", 820.860, 116.265],
  ["M9", 820.860, 118.265],
  ["M9", 820.860, 120.265],
  ["M9", 820.860, 206.265],
  ["M9", 820.860, 208.265],
  ["M9", 820.860, 210.265],
  ["M9", 820.860, 212.265],
  ["M9", 820.860, 214.265],
  ["M9", 820.860, 216.265],
  ["M9", 820.860, 218.265],
  ["M9", 820.860, 220.265],
  ["M9", 830.710, 6.265],
  ["M9", 830.710, 8.265],
  ["M9", 830.710, 10.265],
  ["M9", 830.710, 12.265],
  ["M9", 830.710, 14.265],
  ["M9", 830.710, 16.265],
  ["M9", 830.710, 18.265],
  ["M9", 830.710, 20.265],
  ["M9", 830.710, 106.265],
  ["M9", 830.710, 108.265],
  ["M9", 830.710, 110.265],
  ["M9", 830.710, 112.265],
  ["M9", 830.710, 114.265],
  ["M9", 830.710, 116.265],
  ["M9", 830.710, 118.265],
  ["M9", 830.710, 120.265],
  ["M9", 830.710, 206.265],
  ["M9", 830.710, 208.265],
  ["M9", 830.710, 210.265],
  ["M9", 830.710, 212.265],
  ["M9", 830.710, 214.265],
  ["M9", 830.710, 216.265],
  ["M9", 830.710, 218.265],
  ["M9", 830.710, 220.265],
]
VSS = [
  ["M9", 16.010, 56.265],
  ["M9", 16.010, 58.265],
  ["M9", 16.010, 60.265],
  ["M9", 16.010, 62.265],
  ["M9", 16.010, 64.265],
  ["M9", 16.010, 66.265],
  ["M9", 16.010, 68.265],
  ["M9", 16.010, 70.265],
  ["M9", 16.010, 156.265],
  ["M9", 16.010, 158.265],
  ["M9", 16.010, 160.265],
  ["M9", 16.010, 162.265],
  ["M9", 16.010, 164.265],
  ["M9", 16.010, 166.265],
  ["M9", 16.010, 168.265],
  ["M9", 16.010, 170.265],
  ["M9", 25.860, 56.265],
  ["M9", 25.860, 58.265],
  ["M9", 25.860, 60.265],
  ["M9", 25.860, 62.265],
  ["M9", 25.860, 64.265],
  ["M9", 25.860, 66.265],
  ["M9", 25.860, 68.265],
  ["M9", 25.860, 70.265],
  ["M9", 25.860, 156.265],
  ["M9", 25.860, 158.265],
  ["M9", 25.860, 160.265],
  ["M9", 25.860, 162.265],
  ["M9", 25.860, 164.265],
  ["M9", 25.860, 166.265],
  ["M9", 25.860, 168.265],
  ["M9", 25.860, 170.265],
  ["M9", 66.010, 6.265],
  ["M9", 66.010, 8.265],
  ["M9", 66.010, 10.265],
  ["M9", 66.010, 12.265],
  ["M9", 66.010, 14.265],
  ["M9", 66.010, 16.265],
  ["M9", 66.010, 18.265],
  ["M9", 66.010, 20.265],
  ["M9", 66.010, 106.265],
  ["M9", 66.010, 108.265],
  ["M9", 66.010, 110.265],
  ["M9", 66.010, 112.265],
  ["M9", 66.010, 114.265],
  ["M9", 66.010, 116.265],
  ["M9", 66.010, 118.265],
  ["M9", 66.010, 120.265],
  ["M9", 66.010, 206.265],
  ["M9", 66.010, 208.265],
  ["M9", 66.010, 210.265],
  ["M9", 66.010, 212.265],
  ["M9", 66.010, 214.265],
  ["M9", 66.010, 216.265],
  ["M9", 66.010, 218.265],
  ["M9", 66.010, 220.265],
  ["M9", 75.860, 6.265],
  ["M9", 75.860, 8.265],
  ["M9", 75.860, 10.265],
  ["M9", 75.860, 12.265],
  ["M9", 75.860, 14.265],
  ["M9", 75.860, 16.265],
  ["M9", 75.860, 18.265],
  ["M9", 75.860, 20.265],
  ["M9", 75.860, 106.265],
  ["M9", 75.860, 108.265],
  ["M9", 75.860, 110.265],
  ["M9", 75.860, 112.265],
  ["M9", 75.860, 114.265],
  ["M9", 75.860, 116.265],
  ["M9", 75.860, 118.265],
  ["M9", 75.860, 120.265],
  ["M9", 75.860, 206.265],
  ["M9", 75.860, 208.265],
  ["M9", 75.860, 210.265],
  ["M9", 75.860, 212.265],
  ["M9", 75.860, 214.265],
  ["M9", 75.860, 216.265],
  ["M9", 75.860, 218.265],
  ["M9", 75.860, 220.265],
  ["M9", 116.010, 56.265],
  ["M9", 116.010, 58.265],
  ["M9", 116.010, 60.265],
  ["M9", 116.010, 62.265],
  ["M9", 116.010, 64.265],
  ["M9", 116.010, 66.265],
  ["M9", 116.010, 68.265],
  ["M9", 116.010, 70.265],
  ["M9", 116.010, 156.265],
  ["M9", 116.010, 158.265],
  ["M9", 116.010, 160.265],
  ["M9", 116.010, 162.265],
  ["M9", 116.010, 164.265],
  ["M9", 116.010, 166.265],
  ["M9", 116.010, 168.265],
  ["M9", 116.010, 170.265],
  ["M9", 125.860, 56.265],
  ["M9", 125.860, 58.265],
  ["M9", 125.860, 60.265],
  ["M9", 125.860, 62.265],
  ["M9", 125.860, 64.265],
  ["M9", 125.860, 66.265],
  ["M9", 125.860, 68.265],
  ["M9", 125.860, 70.265],
  ["M9", 125.860, 156.265],
  ["M9", 125.860, 158.265],
  ["M9", 125.860, 160.265],
  ["M9", 125.860, 162.265],
  ["M9", 125.860, 164.265],
  ["M9", 125.860, 166.265],
  ["M9", 125.860, 168.265],
  ["M9", 125.860, 170.265],
  ["M9", 166.010, 6.265],
  ["M9", 166.010, 8.265],
  ["M9", 166.010, 10.265],
  ["M9", 166.010, 12.265],
  ["M9", 166.010, 14.265],
  ["M9", 166.010, 16.265],
  ["M9", 166.010, 18.265],
  ["M9", 166.010, 20.265],
  ["M9", 166.010, 106.265],
  ["M9", 166.010, 108.265],
  ["M9", 166.010, 110.265],
  ["M9", 166.010, 112.265],
  ["M9", 166.010, 114.265],
  ["M9", 166.010, 116.265],
  ["M9", 166.010, 118.265],
  ["M9", 166.010, 120.265],
  ["M9", 166.010, 206.265],
  ["M9", 166.010, 208.265],
  ["M9", 166.010, 210.265],
  ["M9", 166.010, 212.265],
  ["M9", 166.010, 214.265],
  ["M9", 166.010, 216.265],
  ["M9", 166.010, 218.265],
  ["M9", 166.010, 220.265],
  ["M9", 175.860, 6.265],
  ["M9", 175.860, 8.265],
  ["M9", 175.860, 10.265],
  ["M9", 175.860, 12.265],
  ["M9", 175.860, 14.265],
  ["M9", 175.860, 16.265],
  ["M9", 175.860, 18.265],
  ["M9", 175.860, 20.265],
  ["M9", 175.860, 106.265],
  ["M9", 175.860, 108.265],
  ["M9", 175.860, 110.265],
  ["M9", 175.860, 112.265],
  ["M9", 175.860, 114.265],
  ["M9", 175.860, 116.265],
  ["M9", 175.860, 118.265],
  ["M9", 175.860, 120.265],
  ["M9", 175.860, 206.265],
  ["M9", 175.860, 208.265],
  ["M9", 175.860, 210.265],
  ["M9", 175.860, 212.265],
  ["M9", 175.860, 214.265],
  ["M9", 175.860, 216.265],
  ["M9", 175.860, 218.265],
  ["M9", 175.860, 220.265],
  ["M9", 216.010, 56.265],
  ["M9", 216.010, 58.265],
  ["M9", 216.010, 60.265],
  ["M9", 216.010, 62.265],
  ["M9", 216.010, 64.265],
  ["M9", 216.010, 66.265],
  ["M9", 216.010, 68.265],
  ["M9", 216.010, 70.265],
  ["M9", 216.010, 156.265],
  ["M9", 216.010, 158.265],
  ["M9", 216.010, 160.265],
  ["M9", 216.010, 162.265],
  ["M9", 216.010, 164.265],
  ["M9", 216.010, 166.265],
  ["M9", 216.010, 168.265],
  ["M9", 216.010, 170.265],
  ["M9", 225.860, 56.265],
  ["M9", 225.860, 58.265],
  ["M9", 225.860, 60.265],
  ["M9", 225.860, 62.265],
  ["M9", 225.860, 64.265],
  ["M9", 225.860, 66.265],
  ["M9", 225.860, 68.265],
  ["M9", 225.860, 70.265],
  ["M9", 225.860, 156.265],
  ["M9", 225.860, 158.265],
  ["M9", 225.860, 160.265],
  ["M9", 225.860, 162.265],
  ["M9", 225.860, 164.265],
  ["M9", 225.860, 166.265],
  ["M9", 225.860, 168.265],
  ["M9", 225.860, 170.265],
  ["M9", 266.010, 6.265],
  ["M9", 266.010, 8.265],
  ["M9", 266.010, 10.265],
  ["M9", 266.010, 12.265],
  ["M9", 266.010, 14.265],
  ["M9", 266.010, 16.265],
  ["M9", 266.010, 18.265],
  ["M9", 266.010, 20.265],
  ["M9", 266.010, 106.265],
  ["M9", 266.010, 108.265],
  ["M9", 266.010, 110.265],
  ["M9", 266.010, 112.265],
  ["M9", 266.010, 114.265],
  ["M9", 266.010, 116.265],
  ["M9", 266.010, 118.265],
  ["M9", 266.010, 120.265],
  ["M9", 266.010, 206.265],
  ["M9", 266.010, 208.265],
  ["M9", 266.010, 210.265],
  ["M9", 266.010, 212.265],
  ["M9", 266.010, 214.265],
  ["M9", 266.010, 216.265],
  ["M9", 266.010, 218.265],
  ["M9", 266.010, 220.265],
  ["M9", 275.860, 6.265],
  ["M9", 275.860, 8.265],
  ["M9", 275.860, 10.265],
  ["M9", 275.860, 12.265],
  ["M9", 275.860, 14.265],
  ["M9", 275.860, 16.265],
  ["M9", 275.860, 18.265],
  ["M9", 275.860, 20.265],
  ["M9", 275.860, 106.265],
  ["M9", 275.860, 108.265],
  ["M9", 275.860, 110.265],
  ["M9", 275.860, 112.265],
  ["M9", 275.860, 114.265],
  ["M9", 275.860, 116.265],
  ["M9", 275.860, 118.265],
  ["M9", 275.860, 120.265],
  ["M9", 275.860, 206.265],
  ["M9", 275.860, 208.265],
  ["M9", 275.860, 210.265],
  ["M9", 275.860, 212.265],
  ["M9", 275.860, 214.265],
  ["M9", 275.860, 216.265],
  ["M9", 275.860, 218.265],
  ["M9", 275.860, 220.265],
  ["M9", 316.010, 56.265],
  ["M9", 316.010, 58.265],
  ["M9", 316.010, 60.265],
  ["M9", 316.010, 62.265],
  ["M9", 316.010, 64.265],
  ["M9", 316.010, 66.265],
  ["M9", 316.010, 68.265],
  ["M9", 316.010, 70.265],
  ["M9", 316.010, 156.265],
  ["M9", 316.010, 158.265],
  ["M9", 316.010, 160.265],
  ["M9", 316.010, 162.265],
  ["M9", 316.010, 164.265],
  ["M9", 316.010, 166.265],
  ["M9", 316.010, 168.265],
  ["M9", 316.010, 170.265],
  ["M9", 325.860, 56.265],
  ["M9", 325.860, 58.265],
  ["M9", 325.860, 60.265],
  ["M9", 325.860, 62.265],
  ["M9", 325.860, 64.265],
  ["M9", 325.860, 66.265],
  ["M9", 325.860, 68.265],
  ["M9", 325.860, 70.265],
  ["M9", 325.860, 156.265],
  ["M9", 325.860, 158.265],
  ["M9", 325.860, 160.265],
  ["M9", 325.860, 162.265],
  ["M9", 325.860, 164.265],
  ["M9", 325.860, 166.265],
  ["M9", 325.860, 168.265],
  ["M9", 325.860, 170.265],
  ["M9", 366.010, 6.265],
  ["M9", 366.010, 8.265],
  ["M9", 366.010, 10.265],
  ["M9", 366.010, 12.265],
  ["M9", 366.010, 14.265],
  ["M9", 366.010, 16.265],
  ["M9", 366.010, 18.265],
  ["M9", 366.010, 20.265],
  ["M9", 366.010, 106.265],
  ["M9", 366.010, 108.265],
  ["M9", 366.010, 110.265],
  ["M9", 366.010, 112.265],
  ["M9", 366.010, 114.265],
  ["M9", 366.010, 116.265],
  ["M9", 366.010, 118.265],
  ["M9", 366.010, 120.265],
  ["M9", 366.010, 206.265],
  ["M9", 366.010, 208.265],
  ["M9", 366.010, 210.265],
  ["M9", 366.010, 212.265],
  ["M9", 366.010, 214.265],
  ["M9", 366.010, 216.265],
  ["M9", 366.010, 218.265],
  ["M9", 366.010, 220.265],
  ["M9", 375.860, 6.265],
  ["M9", 375.860, 8.265],
  ["M9", 375.860, 10.265],
  ["M9", 375.860, 12.265],
  ["M9", 375.860, 14.265],
  ["M9", 375.860, 16.265],
  ["M9", 375.860, 18.265],
  ["M9", 375.860, 20.265],
  ["M9", 375.860, 106.265],
  ["M9", 375.860, 108.265],
  ["M9", 375.860, 110.265],
  ["M9", 375.860, 112.265],
  ["M9", 375.860, 114.265],
  ["M9", 375.860, 116.265],
  ["M9", 375.860, 118.265],
  ["M9", 375.860, 120.265],
  ["M9", 375.860, 206.265],
  ["M9", 375.860, 208.265],
  ["M9", 375.860, 210.265],
  ["M9", 375.860, 212.265],
  ["M9", 375.860, 214.265],
  ["M9", 375.860, 216.265],
  ["M9", 375.860, 218.265],
  ["M9", 375.860, 220.265],
  ["M9", 416.010, 56.265],
  ["M9", 416.010, 58.265],
  ["M9", 416.010, 60.265],
  ["M9", 416.010, 62.265],
  ["M9", 416.010, 64.265],
  ["M9", 416.010, 66.265],
  ["M9", 416.010, 68.265],
  ["M9", 416.010, 70.265],
  ["M9", 416.010, 156.265],
  ["M9", 416.010, 158.265],
  ["M9", 416.010, 160.265],
  ["M9", 416.010, 162.265],
  ["M9", 416.010, 164.265],
  ["M9", 416.010, 166.265],
  ["M9", 416.010, 168.265],
  ["M9", 416.010, 170.265],
  ["M9", 425.860, 56.265],
  ["M9", 425.860, 58.265],
  ["M9", 425.860, 60.265],
  ["M9", 425.860, 62.265],
  ["M9", 425.860, 64.265],
  ["M9", 425.860, 66.265],
  ["M9", 425.860, 68.265],
  ["M9", 425.860, 70.265],
  ["M9", 425.860, 156.265],
  ["M9", 425.860, 158.265],
  ["M9", 425.860, 160.265],
  ["M9", 425.860, 162.265],
  ["M9", 425.860, 164.265],
  ["M9", 425.860, 166.265],
  ["M9", 425.860, 168.265],
  ["M9", 425.860, 170.265],
  ["M9", 466.010, 6.265],
  ["M9", 466.010, 8.265],
  ["M9", 466.010, 10.265],
  ["M9", 466.010, 12.265],
  ["M9", 466.010, 14.265],
  ["M9", 466.010, 16.265],
  ["M9", 466.010, 18.265],
  ["M9", 466.010, 20.265],
  ["M9", 466.010, 106.265],
  ["M9", 466.010, 108.265],
  ["M9", 466.010, 110.265],
  ["M9", 466.010, 112.265],
  ["M9", 466.010, 114.265],
  ["M9", 466.010, 116.265],
  ["M9", 466.010, 118.265],
  ["M9", 466.010, 120.265],
  ["M9", 466.010, 206.265],
  ["M9", 466.010, 208.265],
  ["M9", 466.010, 210.265],
  ["M9", 466.010, 212.265],
  ["M9", 466.010, 214.265],
  ["M9", 466.010, 216.265],
  ["M9", 466.010, 218.265],
  ["M9", 466.010, 220.265],
  ["M9", 475.860, 6.265],
  ["M9", 475.860, 8.265],
  ["M9", 475.860, 10.265],
  ["M9", 475.860, 12.265],
  ["M9", 475.860, 14.265],
  ["M9", 475.860, 16.265],
  ["M9", 475.860, 18.265],
  ["M9", 475.860, 20.265],
  ["M9", 475.860, 106.265],
  ["M9", 475.860, 108.265],
  ["M9", 475.860, 110.265],
  ["M9", 475.860, 112.265],
  ["M9", 475.860, 114.265],
  ["M9", 475.860, 116.265],
  ["M9", 475.860, 118.265],
  ["M9", 475.860, 120.265],
  ["M9", 475.860, 206.265],
  ["M9", 475.860, 208.265],
  ["M9", 475.860, 210.265],
  ["M9", 475.860, 212.265],
  ["M9", 475.860, 214.265],
  ["M9", 475.860, 216.265],
  ["M9", 475.860, 218.265],
  ["M9", 475.860, 220.265],
  ["M9", 516.010, 56.265],
  ["M9", 516.010, 58.265],
  ["M9", 516.010, 60.265],
  ["M9", 516.010, 62.265],
  ["M9", 516.010, 64.265],
  ["M9", 516.010, 66.265],
  ["M9", 516.010, 68.265],
  ["M9", 516.010, 70.265],
  ["M9", 516.010, 156.265],
  ["M9", 516.010, 158.265],
  ["M9", 516.010, 160.265],
  ["M9", 516.010, 162.265],
  ["M9", 516.010, 164.265],
  ["M9", 516.010, 166.265],
  ["M9", 516.010, 168.265],
  ["M9", 516.010, 170.265],
  ["M9", 525.860, 56.265],
  ["M9", 525.860, 58.265],
  ["M9", 525.860, 60.265],
  ["M9", 525.860, 62.265],
  ["M9", 525.860, 64.265],
  ["M9", 525.860, 66.265],
  ["M9", 525.860, 68.265],
  ["M9", 525.860, 70.265],
  ["M9", 525.860, 156.265],
  ["M9", 525.860, 158.265],
  ["M9", 525.860, 160.265],
  ["M9", 525.860, 162.265],
  ["M9", 525.860, 164.265],
  ["M9", 525.860, 166.265],
  ["M9", 525.860, 168.265],
  ["M9", 525.860, 170.265],
  ["M9", 566.010, 6.265],
  ["M9", 566.010, 8.265],
  ["M9", 566.010, 10.265],
  ["M9", 566.010, 12.265],
  ["M9", 566.010, 14.265],
  ["M9", 566.010, 16.265],
  ["M9", 566.010, 18.265],
  ["M9", 566.010, 20.265],
  ["M9", 566.010, 106.265],
  ["M9", 566.010, 108.265],
  ["M9", 566.010, 110.265],
  ["M9", 566.010, 112.265],
  ["M9", 566.010, 114.265],
  ["M9", 566.010, 116.265],
  ["M9", 566.010, 118.265],
  ["M9", 566.010, 120.265],
  ["M9", 566.010, 206.265],
  ["M9", 566.010, 208.265],
  ["M9", 566.010, 210.265],
  ["M9", 566.010, 212.265],
  ["M9", 566.010, 214.265],
  ["M9", 566.010, 216.265],
  ["M9", 566.010, 218.265],
  ["M9", 566.010, 220.265],
  ["M9", 575.860, 6.265],
  ["M9", 575.860, 8.265],
  ["M9", 575.860, 10.265],
  ["M9", 575.860, 12.265],
  ["M9", 575.860, 14.265],
  ["M9", 575.860, 16.265],
  ["M9", 575.860, 18.265],
  ["M9", 575.860, 20.265],
  ["M9", 575.860, 106.265],
  ["M9", 575.860, 108.265],
  ["M9", 575.860, 110.265],
  ["M9", 575.860, 112.265],
  ["M9", 575.860, 114.265],
  ["M9", 575.860, 116.265],
  ["M9", 575.860, 118.265],
  ["M9", 575.860, 120.265],
  ["M9", 575.860, 206.265],
  ["M9", 575.860, 208.265],
  ["M9", 575.860, 210.265],
  ["M9", 575.860, 212.265],
  ["M9", 575.860, 214.265],
  ["M9", 575.860, 216.265],
  ["M9", 575.860, 218.265],
  ["M9", 575.860, 220.265],
  ["M9", 616.010, 56.265],
  ["M9", 616.010, 58.265],
  ["M9", 616.010, 60.265],
  ["M9", 616.010, 62.265],
  ["M9", 616.010, 64.265],
  ["M9", 616.010, 66.265],
  ["M9", 616.010, 68.265],
  ["M9", 616.010, 70.265],
  ["M9", 616.010, 156.265],
  ["M9", 616.010, 158.265],
  ["M9", 616.010, 160.265],
  ["M9", 616.010, 162.265],
  ["M9", 616.010, 164.265],
  ["M9", 616.010, 166.265],
  ["M9", 616.010, 168.265],
  ["M9", 616.010, 170.265],
  ["M9", 625.860, 56.265],
  ["M9", 625.860, 58.265],
  ["M9", 625.860, 60.265],
  ["M9", 625.860, 62.265],
  ["M9", 625.860, 64.265],
  ["M9", 625.860, 66.265],
  ["M9", 625.860, 68.265],
  ["M9", 625.860, 70.265],
  ["M9", 625.860, 156.265],
  ["M9", 625.860, 158.265],
  ["M9", 625.860, 160.265],
  ["M9", 625.860, 162.265],
  ["M9", 625.860, 164.265],
  ["M9", 625.860, 166.265],
  ["M9", 625.860, 168.265],
  ["M9", 625.860, 170.265],
  ["M9", 666.010, 6.265],
  ["M9", 666.010, 8.265],
  ["M9", 666.010, 10.265],
  ["M9", 666.010, 12.265],
  ["M9", 666.010, 14.265],
  ["M9", 666.010, 16.265],
  ["M9", 666.010, 18.265],
  ["M9", 666.010, 20.265],
  ["M9", 666.010, 106.265],
  ["M9", 666.010, 108.265],
  ["M9", 666.010, 110.265],
  ["M9", 666.010, 112.265],
  ["M9", 666.010, 114.265],
  ["M9", 666.010, 116.265],
  ["M9", 666.010, 118.265],
  ["M9", 666.010, 120.265],
  ["M9", 666.010, 206.265],
  ["M9", 666.010, 208.265],
  ["M9", 666.010, 210.265],
  ["M9", 666.010, 212.265],
  ["M9", 666.010, 214.265],
  ["M9", 666.010, 216.265],
  ["M9", 666.010, 218.265],
  ["M9", 666.010, 220.265],
  ["M9", 675.860, 6.265],
  ["M9", 675.860, 8.265],
  ["M9", 675.860, 10.265],
  ["M9", 675.860, 12.265],
  ["M9", 675.860, 14.265],
  ["M9", 675.860, 16.265],
  ["M9", 675.860, 18.265],
  ["M9", 675.860, 20.265],
  ["M9", 675.860, 106.265],
  ["M9", 675.860, 108.265],
  ["M9", 675.860, 110.265],
  ["M9", 675.860, 112.265],
  ["M9", 675.860, 114.265],
  ["M9", 675.860, 116.265],
  ["M9", 675.860, 118.265],
  ["M9", 675.860, 120.265],
  ["M9", 675.860, 206.265],
  ["M9", 675.860, 208.265],
  ["M9", 675.860, 210.265],
  ["M9", 675.860, 212.265],
  ["M9", 675.860, 214.265],
  ["M9", 675.860, 216.265],
  ["M9", 675.860, 218.265],
  ["M9", 675.860, 220.265],
  ["M9", 716.010, 56.265],
  ["M9", 716.010, 58.265],
  ["M9", 716.010, 60.265],
  ["M9", 716.010, 62.265],
  ["M9", 716.010, 64.265],
  ["M9", 716.010, 66.265],
  ["M9", 716.010, 68.265],
  ["M9", 716.010, 70.265],
  ["M9", 716.010, 156.265],
  ["M9", 716.010, 158.265],
  ["M9", 716.010, 160.265],
  ["M9", 716.010, 162.265],
  ["M9", 716.010, 164.265],
  ["M9", 716.010, 166.265],
  ["M9", 716.010, 168.265],
  ["M9", 716.010, 170.265],
  ["M9", 725.860, 56.265],
  ["M9", 725.860, 58.265],
  ["M9", 725.860, 60.265],
  ["M9", 725.860, 62.265],
  ["M9", 725.860, 64.265],
  ["M9", 725.860, 66.265],
  ["M9", 725.860, 68.265],
  ["M9", 725.860, 70.265],
  ["M9", 725.860, 156.265],
  ["M9", 725.860, 158.265],
  ["M9", 725.860, 160.265],
  ["M9", 725.860, 162.265],
  ["M9", 725.860, 164.265],
  ["M9", 725.860, 166.265],
  ["M9", 725.860, 168.265],
  ["M9", 725.860, 170.265],
  ["M9", 766.010, 6.265],
  ["M9", 766.010, 8.265],
  ["M9", 766.010, 10.265],
  ["M9", 766.010, 12.265],
  ["M9", 766.010, 14.265],
  ["M9", 766.010, 16.265],
  ["M9", 766.010, 18.265],
  ["M9", 766.010, 20.265],
  ["M9", 766.010, 106.265],
  ["M9", 766.010, 108.265],
  ["M9", 766.010, 110.265],
  ["M9", 766.010, 112.265],
  ["M9", 766.010, 114.265],
  ["M9", 766.010, 116.265],
  ["M9", 766.010, 118.265],
  ["M9", 766.010, 120.265],
  ["M9", 766.010, 206.265],
  ["M9", 766.010, 208.265],
  ["M9", 766.010, 210.265],
  ["M9", 766.010, 212.265],
  ["M9", 766.010, 214.265],
  ["M9", 766.010, 216.265],
  ["M9", 766.010, 218.265],
  ["M9", 766.010, 220.265],
  ["M9", 775.860, 6.265],
  ["M9", 775.860, 8.265],
  ["M9", 775.860, 10.265],
  ["M9", 775.860, 12.265],
  ["M9", 775.860, 14.265],
  ["M9", 775.860, 16.265],
  ["M9", 775.860, 18.265],
  ["M9", 775.860, 20.265],
  ["M9", 775.860, 106.265],
  ["M9", 775.860, 108.265],
  ["M9", 775.860, 110.265],
  ["M9", 775.860, 112.265],
  ["M9", 775.860, 114.265],
  ["M9", 775.860, 116.265],
  ["M9", 775.860, 118.265],
  ["M9", 775.860, 120.265],
  ["M9", 775.860, 206.265],
  ["M9", 775.860, 208.265],
  ["M9", 775.860, 210.265],
  ["M9", 775.860, 212.265],
  ["M9", 775.860, 214.265],
  ["M9", 775.860, 216.265],
  ["M9", 775.860, 218.265],
  ["M9", 775.860, 220.265],
  ["M9", 816.010, 56.265],
  ["M9", 816.010, 58.265],
  ["M9", 816.010, 60.265],
  ["M9", 816.010, 62.265],
  ["M9", 816.010, 64.265],
  ["M9", 816.010, 66.265],
  ["M9", 816.010, 68.265],
  ["M9", 816.010, 70.265],
  ["M9", 816.010, 156.265],
  ["M9", 816.010, 158.265],
  ["M9", 816.010, 160.265],
  ["M9", 816.010, 162.265],
  ["M9", 816.010, 164.265],
  ["M9", 816.010, 166.265],
  ["M9", 816.010, 168.265],
  ["M9", 816.010, 170.265],
  ["M9", 825.860, 56.265],
  ["M9", 825.860, 58.265],
  ["M9", 825.860, 60.265],
  ["M9", 825.860, 62.265],
  ["M9", 825.860, 64.265],
  ["M9", 825.860, 66.265],
  ["M9", 825.860, 68.265],
  ["M9", 825.860, 70.265],
  ["M9", 825.860, 156.265],
  ["M9", 825.860, 158.265],
  ["M9", 825.860, 160.265],
  ["M9", 825.860, 162.265],
  ["M9", 825.860, 164.265],
  ["M9", 825.860, 166.265],
  ["M9", 825.860, 168.265],
  ["M9", 825.860, 170.265],
]

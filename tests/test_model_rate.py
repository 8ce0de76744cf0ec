from pathlib import Path

import pytest

from model.cases import Builder, mixed_tokens, six_byte_tokens
from model.data import Random
from model.lz import Token, encode_tokens, parse_tokens
from model.rate import body_rate, link_bounds, main, stream_rate, token_cycles


def test_token_cycles():
    assert token_cycles(Token(b"", 1000, 6)) == 2
    assert token_cycles(Token(b"x", 1000, 4)) == 3
    assert token_cycles(Token(b"x", 1000, 9)) == 4
    assert token_cycles(Token(b"x" * 9)) == 3
    assert token_cycles(Token(b"", 1000, 6), queue=False) == 4
    assert token_cycles(Token(b"", 40, 6), queue=False) == 2
    assert token_cycles(Token(b"x" * 40, 1000, 9), queue=False) == 1 + 5 + 1


def test_six_byte_stream():
    stream = six_byte_tokens(Random(1), 16)
    tokens = parse_tokens(stream)[1:-1]
    assert {(len(token.literals), token.length, token.distance) for token in tokens} == {(0, 6, 1000)}
    produced, cycles = body_rate(stream)
    assert produced / cycles == pytest.approx(3.0)
    assert produced / cycles >= 1.85
    produced, cycles = body_rate(stream, queue=False)
    assert produced / cycles == pytest.approx(1.5)
    assert len(encode_tokens(tokens)) * 2 == sum(token.length for token in tokens)


def test_mixed_stream():
    stream = mixed_tokens(Random(2), 16)
    tokens = parse_tokens(stream)[1:-1]
    shapes = [(len(token.literals), token.length) for token in tokens]
    assert set(shapes) == {(1, 4), (1, 9)}
    assert 3 * shapes.count((1, 4)) == pytest.approx(2 * shapes.count((1, 9)), abs=3)
    assert min(token.distance for token in tokens) > 64
    produced, cycles = body_rate(stream)
    assert produced / cycles >= 2.22
    produced, cycles = body_rate(stream, queue=False)
    assert produced / cycles == pytest.approx(1.74, abs=0.01)
    output = sum(len(token.literals) + token.length for token in tokens)
    assert len(encode_tokens(tokens)) * 2 == pytest.approx(output, rel=0.001)


def test_stored_rate():
    assert stream_rate(bytes(4096), stored=True) == (4096, 512)


def test_minimum_fails_below_the_bar(capsys):
    cases = Path(__file__).resolve().parent / "cases"
    assert main([str(cases / "tokens6.stim"), "--minimum", "1.85"]) == 0
    assert main([str(cases / "tokens6.stim"), "--no-queue", "--minimum", "1.85"]) == 1
    assert "FAIL" in capsys.readouterr().out


def test_link_bounds_of_one_stored_sector():
    builder = Builder("links", False)
    builder.stored(1)
    bounds = link_bounds(builder.stimulus())
    # OPEN 2 + 8 + 2, four full DATA frames of 262, SECTOR 518, EXTENT_END and four CREDITs of 5
    assert bounds["receive_slots"] == 12 + 4 * 262
    assert bounds["transmit_slots"] == 518 + 5 + 4 * 5
    assert bounds["receive_bound"] == pytest.approx(4096 * 150 / 1060)
    assert bounds["transmit_bound"] == pytest.approx(4096 * 150 / 543)


def test_links_table_names_every_case(capsys):
    cases = Path(__file__).resolve().parent / "cases"
    assert main([str(cases / "rate_stored_s1.stim"), str(cases / "rate_2to1_s1.stim"), "--links"]) == 0
    lines = capsys.readouterr().out.splitlines()
    assert [line.split()[0] for line in lines[1:]] == ["rate_stored_s1", "rate_2to1_s1"]
    assert float(lines[1].split()[6]) == pytest.approx(579.6, abs=0.1)
